# Constraints with two faults for the placed-design check: a port that does
# not exist, and no delays on any port (unconstrained endpoints)
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_input_delay 100 -clock clk_core [get_ports no_such_port]
