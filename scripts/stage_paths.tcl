# Setup paths of a layout stage, functional mode at the slow corner: the worst
# endpoints of each path group, each port group's worst path, and every clk_core
# endpoint within CDIST_NEAR_PS of failing, start and end, for a count by unit.
#
# Inside the flow (global route's POST hook) it takes the session's design and
# global-route parasitics. Alone, it reads CDIST_ODB with CDIST_LIBS and
# CDIST_SDC and estimates parasitics from the placement.
# Writes into CDIST_OUT: worst.rpt, port_<group>_<in|out>.rpt, risk_*.rpt, endpoints.tsv.

proc cdist_stage_paths {out near_ps} {
  file mkdir $out
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $out/worst.rpt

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
    report_checks -path_delay max -from $inputs -digits 3 > $out/port_${interface}_in.rpt
    report_checks -path_delay max -to $outputs -digits 3 > $out/port_${interface}_out.rpt
  }

  # the known risks: each die's CRC-32 loop in the hub, and the broadcast ready,
  # which starts at the four channels' registered space flags
  report_checks -path_delay max -to [get_cells u_hub.running_q*] -digits 3 > $out/risk_die_crc.rpt
  report_checks -path_delay max -from [get_cells g_channel*.u_channel.space_q*] -digits 3 > $out/risk_broadcast_ready.rpt

  # every endpoint of clk_core near failing: start, end and slack in ps
  set paths [find_timing_paths -path_delay max -to [get_clocks clk_core] -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $near_ps -sort_by_slack]
  set channel [open $out/endpoints.tsv w]
  puts $channel "# startpoint\tendpoint\tslack_ps (clk_core, setup, endpoints within $near_ps ps)"
  foreach path $paths {
    puts $channel [format "%s\t%s\t%.3f" [get_full_name [get_property $path startpoint]] \
                     [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $channel
  puts "stage_paths: [llength $paths] clk_core endpoints within $near_ps ps, reports in $out"
}

set near_ps 100
if {[info exists ::env(CDIST_NEAR_PS)]} {
  set near_ps $::env(CDIST_NEAR_PS)
}
if {[info exists ::env(CDIST_ODB)]} {
  foreach library $::env(CDIST_LIBS) {
    read_liberty $library
  }
  read_db $::env(CDIST_ODB)
  read_sdc $::env(CDIST_SDC)
  estimate_parasitics -placement
  cdist_stage_paths $::env(CDIST_OUT) $near_ps
} else {
  # in the flow: the reports go beside the stage's own
  cdist_stage_paths $::env(REPORTS_DIR)/paths_grt $near_ps
}
