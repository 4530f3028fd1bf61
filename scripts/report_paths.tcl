# Worst paths of the finished layout at one corner and mode, setup or hold:
# reads CDIST_ODB, CDIST_LIBS, CDIST_SPEF, CDIST_SDC, CDIST_DELAY (max or min),
# CDIST_REFERENCES (the sign-off's constraints as read, optional), CDIST_OUT
source [file join [file dirname [info script]] port_delays.tcl]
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

# Reference registers
# The constraints pick the register nearest the mean clock arrival, and the
# timers differ there by hundredths of a ps, which can pick another register of
# the same mean whose late arrival lies 1.7 ps away. The sign-off's pick is
# taken where its constraints are given.
set references {}
if {[info exists ::env(CDIST_REFERENCES)]} {
  set file [open $::env(CDIST_REFERENCES)]
  foreach line [split [read $file] "\n"] {
    if {[regexp -- {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin
    }
  }
  close $file
  if {[dict size $references] == 0} {
    error "$::env(CDIST_REFERENCES) names no reference pin"
  }
}
write_sdc $out/constraints.sdc
set file [open $out/constraints.sdc]
set arrivals [restate_port_delays [read $file] $references]
close $file
set file [open $out/references.txt w]
dict for {clock arrival} $arrivals {
  puts $file "$clock [join $arrival]"
}
close $file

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

# worst path of each kind of endpoint, for the comparison with the sign-off:
# output ports, checks other than setup and hold, paths from input ports, macro
# pins and registers, in that order
set kinds {}
foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set start [get_property $end startpoint]
  set role [$end check_role]
  if {[$pin is_top_level_port]} {
    set kind output
  } elseif {$role ni {setup hold}} {
    set kind [string map {" " _} $role]
  } elseif {[$start is_top_level_port]} {
    set kind input
  } elseif {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set kind macro
  } else {
    set kind register
  }
  set slack [get_property $end slack]
  if {![dict exists $kinds $kind] || $slack < [lindex [dict get $kinds $kind] 0]} {
    dict set kinds $kind [list $slack $start $pin]
  }
}
dict for {kind worst} $kinds {
  lassign $worst slack start pin
  set from [expr {[$start is_top_level_port] ? [list -from $start] : {}}]
  report_checks -path_delay $delay {*}$from -to $pin -digits 3 > $out/kind_$kind.rpt
}
