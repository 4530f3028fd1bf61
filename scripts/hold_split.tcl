# Hold of the channel inputs at one corner, each path in its clock and data parts
foreach lef $::env(CDIST_LEFS) {
  read_lef $lef
}
foreach library $::env(CDIST_LIBS) {
  read_liberty $library
}
read_def $::env(CDIST_DEF)
read_spef $::env(CDIST_SPEF)

# The sign-off writes its constraints with times in ns
set_cmd_units -time ns
read_sdc $::env(CDIST_SDC)
set_propagated_clock [all_clocks]

# hold-side input delay of each port and the register it counts from
set delays {}
set file [open $::env(CDIST_SDC)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_input_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -min .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
         $line -> value clock pin port]} {
    dict set delays $port [list $clock $pin $value]
  }
}
close $file

set inputs [get_ports -filter "direction == input" {ch0_* ch1_* ch2_* ch3_*}]
if {[llength $inputs] == 0} {
  error "hold_split: no channel input port"
}
foreach port $inputs {
  if {![dict exists $delays [get_full_name $port]]} {
    error "hold_split: $::env(CDIST_SDC) gives [get_full_name $port] no hold-side delay with a reference pin"
  }
}

# early arrival of the rising clock at a reference register, in ns
set arrivals {}
proc early_arrival {clock pin} {
  global arrivals
  if {![dict exists $arrivals $pin]} {
    tee -quiet -variable report [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):" $report -> early]} {
      error "hold_split: no rising $clock arrival at $pin: [string trim $report]"
    }
    dict set arrivals $pin $early
  }
  return [dict get $arrivals $pin]
}

# worst hold path to every endpoint that a channel input reaches, in ps
set ends [find_timing_paths -from $inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1]
set out [open $::env(CDIST_OUT) w]
puts $out [join {port endpoint reference input_delay reference_arrival capture_arrival data_delay hold_check slack cells} "\t"]
foreach end $ends {
  set port [get_full_name [get_property $end startpoint]]
  set endpoint [get_full_name [get_property $end endpoint]]
  lassign [dict get $delays $port] clock reference delay
  set reference_ps [expr {[early_arrival $clock $reference] * 1000.0}]
  set arrival_ps [expr {[$end data_arrival_time] * 1e12}]
  set required_ps [expr {[$end data_required_time] * 1e12}]
  set capture_ps [expr {[$end target_clk_arrival] * 1e12}]

  # cells of the data path, the capturing register left out
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_full_name $pin] eq $endpoint} {
      continue
    }
    set inst [$pin instance]
    dict set cells [get_full_name $inst] [get_property $inst ref_name]
  }

  puts $out [join [list $port $endpoint $reference $delay \
                     [format %.3f $reference_ps] [format %.3f $capture_ps] \
                     [format %.3f [expr {$arrival_ps - $reference_ps - $delay * 1000.0}]] \
                     [format %.3f [expr {$required_ps - $capture_ps}]] \
                     [format %.3f [expr {[get_property $end slack] * 1000.0}]] \
                     [join [lmap {name master} $cells {string cat $name : $master}] ,]] "\t"]
}
close $out
puts "hold_split: [llength $ends] endpoints from [llength $inputs] channel inputs, written to $::env(CDIST_OUT)"
