# cdist, scan shift mode (times in ps, capacitances in fF)

# The functional core period: 909 ps for the 1.1 GHz grade. A faster grade's
# constraints set ::cdist_core_period before they source this file.
if {![info exists ::cdist_core_period]} {
  set ::cdist_core_period 909
}

# Clocks
# The tester shifts both domains at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Once the tree is built, the flow sources this file again and port delays follow the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The store macros have only a typical Liberty view, so they take 10 % each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Every scan flop shifts and every clock gate is open in this mode
set_case_analysis 1 [get_ports scan_en]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival clk_apb]

# Functional ports keep their budgets, so that none counts as an asynchronous input here

# Front end: ingress stream and readback output
set front_inputs [get_ports {ing_valid ing_data* rbo_ready}]
set front_outputs [get_ports {ing_ready rbo_valid rbo_data* rbo_last}]
set_input_delay {*}$core_outside -max 365 $front_inputs
set_input_delay {*}$core_outside -min 0 $front_inputs
set_output_delay {*}$core_outside -max 365 $front_outputs
set_output_delay {*}$core_outside -min 0 $front_outputs

# Channels 0 to 3, both directions
set channel_inputs [get_ports {ch*_tx_credit ch*_rx_valid ch*_rx_kind* ch*_rx_data*}]
set channel_outputs [get_ports {ch*_tx_valid ch*_tx_kind* ch*_tx_data* ch*_link_up ch*_rx_credit}]
set_input_delay {*}$core_outside -max 500 $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max 500 $channel_outputs
set_output_delay {*}$core_outside -min 0 $channel_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chains
# The scan pins sit on the west edge beside the front end and take its budget.
# Chain 8 holds the clk_apb flops and takes the APB budget.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 365 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 365 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 4500 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 4500 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# Resets
set resets [get_ports {rst_core_n rst_apb_n}]
# Both resets are asynchronous inputs that reach only two-flop synchronizers.
# The reset synchronizers retime their release, and in revision 1.4 the APB
# slave samples rst_core_n through a plain synchronizer, which retimes its
# assertion as well. Their wire delay is bounded to one functional core
# period.
set_max_delay $::cdist_core_period -ignore_clock_latency -from $resets
# Removal has no meaning for a release that the synchronizer retimes.
set_false_path -hold -from $resets

# Crossings between clk_apb and clk_core
# The clocks are asynchronous. Every crossing is a two-flop synchronizer, or data held
# still while a synchronized request or acknowledge is pending, which takes at least two
# cycles of the receiving clock. The data path is bounded to one functional core
# period.
set_max_delay $::cdist_core_period -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Same bound for the acknowledge and read data going back to clk_apb.
set_max_delay $::cdist_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
# Hold between asynchronous clocks has no meaning, as the synchronizers resolve any overlap.
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_core]
# Same for the path back to clk_apb.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_apb]
