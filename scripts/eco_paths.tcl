# Slack at the endpoints that a metal-only change reaches, in one corner and
# delay: reads CDIST_LEFS, CDIST_LIBS, CDIST_DEF, CDIST_SPEF, CDIST_SDC (the
# sign-off's constraints as it read them), CDIST_DELAY (max or min),
# CDIST_ENDPOINTS and CDIST_OUT (pin and slack, a line each). With
# CDIST_SPARES, the ECO stage's list of spares in use, the endpoints are found
# in the fan-out of those spares and written to CDIST_ENDPOINTS; without it,
# that file is read, so that the base is timed at the same pins.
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

# Endpoints
if {[info exists ::env(CDIST_SPARES)]} {
  set endpoints {}
  set file [open $::env(CDIST_SPARES)]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^used (\S+) } $line -> spare]} {
      continue
    }
    set inst [get_cells $spare]
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
        dict set endpoints [get_full_name $endpoint] 1
      }
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == false && direction == input"] {
      if {[get_property [get_lib_cells -of_objects $inst] is_sequential]} {
        dict set endpoints [get_full_name $pin] 1
      }
    }
  }
  close $file
  if {[dict size $endpoints] == 0} {
    error "eco_paths: $::env(CDIST_SPARES) reaches no endpoint"
  }
  set file [open $::env(CDIST_ENDPOINTS) w]
  puts $file [join [lsort [dict keys $endpoints]] "\n"]
  close $file
}
set file [open $::env(CDIST_ENDPOINTS)]
set endpoints [lsearch -all -inline -not [split [read $file] "\n"] ""]
close $file

# Slack of each, or a mark where no path ends there
set out [open $::env(CDIST_OUT) w]
foreach name $endpoints {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    error "eco_paths: $name matches [llength $pins] pins"
  }
  set paths [find_timing_paths -to $pins -path_delay $::env(CDIST_DELAY) -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $out "$name\tunconstrained"
  } else {
    puts $out [format "%s\t%.4f" $name [expr {[get_property [lindex $paths 0] slack] * 1000.0}]]
  }
}
close $out
puts "eco_paths: [llength $endpoints] endpoints, $::env(CDIST_DELAY) delay, written to $::env(CDIST_OUT)"
