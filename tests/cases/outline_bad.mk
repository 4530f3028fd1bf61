# standard cells 1000.0 um2, 8 macros 2247.2 um2, utilization 40.00 % of a 98.000 x 78.000 um core
export DIE_AREA  = 0 0 100.000 80.000
export CORE_AREA = 1.000 1.000 99.000 79.000
