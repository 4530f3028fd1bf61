# Setup at one corner as the sign-off times it: one path in full (CDIST_FROM, CDIST_TO) and the worst slack through listed pins (CDIST_PINS)
if {![info exists ::env(CDIST_FROM)] && ![info exists ::env(CDIST_PINS)]} {
  error "give CDIST_FROM and CDIST_TO, or CDIST_PINS"
}
foreach lef $::env(CDIST_LEFS) {
  read_lef $lef
}
foreach library $::env(CDIST_LIBS) {
  read_liberty $library
}
read_def $::env(CDIST_DEF)

# The sign-off writes its constraints with times in ns
set_cmd_units -time ns
read_sdc $::env(CDIST_SDC)
# CDIST_SPEF=none times the cells with no wires, as a timer that was given no parasitics
if {$::env(CDIST_SPEF) ne "none"} {
  read_spef $::env(CDIST_SPEF)
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set out $::env(CDIST_OUT)
file mkdir $out

proc one_pin {name} {
  set pins [get_pins -quiet [string map {\\ ""} $name]]
  if {[llength $pins] != 1} {
    error "pin $name: [llength $pins] found"
  }
  return $pins
}

# the path, stage by stage
if {[info exists ::env(CDIST_FROM)]} {
  set from [one_pin $::env(CDIST_FROM)]
  set to [one_pin $::env(CDIST_TO)]
  if {[llength [find_timing_paths -from $from -to $to -path_delay max]] == 0} {
    error "no path from $::env(CDIST_FROM) to $::env(CDIST_TO)"
  }
  report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout net} -digits 6 > $out/path.rpt
}

# worst setup slack through each pin, in ps
if {[info exists ::env(CDIST_PINS)]} {
  set file [open $::env(CDIST_PINS)]
  set names [lsearch -all -inline -not [split [read $file] "\n"] {}]
  close $file
  if {[llength $names] == 0} {
    error "$::env(CDIST_PINS) lists no pin"
  }
  set file [open $out/pin_slacks.tsv w]
  foreach name $names {
    set slack [get_property [one_pin $name] slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      puts $file "$name\tunconstrained"
    } else {
      puts $file [format "%s\t%.1f" $name [expr {$slack * 1000.0}]]
    }
  }
  close $file
}
