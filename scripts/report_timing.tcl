# Timing of a saved stage at the slow corner: report_timing.tcl reads CDIST_ODB, CDIST_SDC, CDIST_LIBS, CDIST_OUT
foreach library $::env(CDIST_LIBS) {
  read_liberty $library
}
read_db $::env(CDIST_ODB)
read_sdc $::env(CDIST_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement
set out $::env(CDIST_OUT)
file mkdir $out
report_checks -path_delay max -group_path_count 30 -format end > $out/setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $out/hold_ends.rpt
report_tns > $out/summary.rpt
report_wns >> $out/summary.rpt
report_worst_slack -max >> $out/summary.rpt
report_worst_slack -min >> $out/summary.rpt
report_design_area >> $out/summary.rpt
