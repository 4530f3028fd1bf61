# Hand-off constraints with faults for scripts/check_sdc.tcl: they source the
# sign-off helper, name a port that does not exist, leave the readback outputs
# without an output delay and state no worst slack
source /opt/signoff/sdc.tcl

create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_propagated_clock [all_clocks]

set core_inputs [get_ports {ing_valid ing_data* rbo_ready ch*_tx_credit ch*_rx_valid ch*_rx_kind* ch*_rx_data* scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] no_such_port}]
set_input_delay -clock clk_core -max 365 $core_inputs
set_input_delay -clock clk_core -min 0 $core_inputs
set core_outputs [get_ports {ing_ready ch*_tx_valid ch*_tx_kind* ch*_tx_data* ch*_link_up ch*_rx_credit scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk_core -max 365 $core_outputs
set_output_delay -clock clk_core -min 0 $core_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[8]}]
set_input_delay -clock clk_apb -max 4500 $apb_inputs
set_input_delay -clock clk_apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[8]}]
set_output_delay -clock clk_apb -max 4500 $apb_outputs
set_output_delay -clock clk_apb -min 0 $apb_outputs

set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
