# Worst paths of the finished layout at one corner and mode, setup or hold:
# reads CDIST_ODB, CDIST_LIBS, CDIST_SPEF, CDIST_SDC, CDIST_DELAY (max or min), CDIST_OUT
foreach library $::env(CDIST_LIBS) {
  read_liberty $library
}
read_db $::env(CDIST_ODB)

# The parasitics go in before the constraints, because the port delays count
# from the clock arrival that the constraints measure on the routed tree.
read_spef $::env(CDIST_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CDIST_SDC)
set_propagated_clock [all_clocks]

set delay $::env(CDIST_DELAY)
set out $::env(CDIST_OUT)
file mkdir $out

# worst endpoints of every path group
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -digits 3 > $out/worst.rpt

# ports by interface
set interfaces {
  ingress  {ing_valid ing_data* ing_ready}
  readback {rbo_valid rbo_data* rbo_last rbo_ready}
  ch0      {ch0_*}
  ch1      {ch1_*}
  ch2      {ch2_*}
  ch3      {ch3_*}
  apb      {apb_*}
}
foreach {interface patterns} $interfaces {
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  report_checks -path_delay $delay -from $inputs -digits 3 > $out/port_${interface}_in.rpt
  report_checks -path_delay $delay -to $outputs -digits 3 > $out/port_${interface}_out.rpt
}

# the known risks: each die's CRC-32 loop in the hub, and the broadcast ready from
# the channels' space flags
report_checks -path_delay $delay -to [get_cells u_hub.running_q*] -digits 3 > $out/risk_die_crc.rpt
report_checks -path_delay $delay -from [get_cells g_channel*.u_channel.space_q*] -digits 3 > $out/risk_broadcast_ready.rpt

# scan shift: into the scan flops and out at the scan outputs
set shift_ends [get_ports scan_out*]
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] eq "SI"} {
    lappend shift_ends $pin
  }
}
report_checks -path_delay $delay -to $shift_ends -digits 3 > $out/shift.rpt
