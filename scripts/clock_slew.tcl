# Slew at every pin of both clock trees of a finished layout, at one corner and
# in one mode: reads CDIST_ODB, CDIST_LIBS, CDIST_SPEF, CDIST_SDC, CDIST_CORNER,
# CDIST_MODE, CDIST_OUT
set corner $::env(CDIST_CORNER)
set mode $::env(CDIST_MODE)
if {$corner ni {SS TT FF}} {
  error "clock_slew: corner $corner is not SS, TT or FF"
}

# Libraries of this corner
# The store macro has a typical view only, so its file names no corner.
set corner_files 0
foreach library $::env(CDIST_LIBS) {
  set name [file tail $library]
  if {![file readable $library]} {
    error "clock_slew: $library is missing"
  }
  foreach other {SS TT FF} {
    if {$other ne $corner && [string match "*_${other}_*" $name]} {
      error "clock_slew: $library is a library of $other, not of $corner"
    }
  }
  if {[string match "*_${corner}_*" $name]} {
    incr corner_files
  }
  read_liberty $library
}
if {$corner_files == 0} {
  error "clock_slew: no Liberty file of corner $corner in CDIST_LIBS"
}
read_db $::env(CDIST_ODB)

# Parasitics
set spef $::env(CDIST_SPEF)
if {![file isfile $spef] || [file size $spef] == 0} {
  error "clock_slew: the parasitics $spef are missing or empty"
}
read_spef $spef

# Constraints of the mode
set ::clock_tree_built 1
read_sdc $::env(CDIST_SDC)
set_propagated_clock [all_clocks]
if {abs([sta::unit_scale time] - 1e-12) > 1e-18} {
  error "clock_slew: the time unit is [sta::unit_scale time] s, not 1 ps"
}

# Drivers without parasitics
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation \n] {
  if {[string trim $line] eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> driver]} {
    error "clock_slew: can't read the annotation report line '$line'"
  }
  dict set unannotated $driver 1
}

proc cell_kind {cell} {
  set library_cell [get_lib_cells -quiet -of_objects $cell]
  if {$library_cell eq ""} {
    error "clock_slew: [get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
  if {[get_property $library_cell is_memory] || [get_property $library_cell is_macro]} {
    return macro
  }
  if {[get_property $library_cell is_clock_gate]} {
    return gate
  }
  if {[get_property $library_cell is_sequential]} {
    return register
  }
  if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
    return buffer
  }
  return logic
}

# A pin reached twice in one tree, as a mux's output can be, is read once.
proc add_row {clock kind cell pin} {
  set name [get_full_name $pin]
  if {[dict exists $::read $clock $name]} {
    return
  }
  dict set ::read $clock $name 1
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    error "clock_slew: $name of $clock has no slew ($slew)"
  }
  lappend ::rows [join [list $clock $kind $cell $name [format %.2f $slew]] \t]
}

proc check_driver {clock pin} {
  if {[dict exists $::unannotated [get_full_name $pin]]} {
    error "clock_slew: the net that [get_full_name $pin] of $clock drives has no parasitics"
  }
}

# Walk each tree from its port
# Every input pin on a clock net is read. A register or macro clock pin ends the
# walk; any other cell (buffer, clock gate, mux) passes it on through each of
# its outputs, whose pins are read too.
set rows {}
set read [dict create]
set walked [dict create]
foreach clock {clk_core clk_apb} {
  set sinks 0
  set queue {}
  foreach source [get_property [get_clocks $clock] sources] {
    add_row $clock port - $source
    check_driver $clock $source
    lappend queue [get_nets -of_objects $source]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    dict set walked $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set kind [cell_kind $cell]
      set master [get_property $cell ref_name]
      if {$kind in {register macro}} {
        if {![get_property $pin is_clock]} {
          error "clock_slew: $clock reaches [get_full_name $pin], which is not a clock pin"
        }
        add_row $clock $kind $master $pin
        incr sinks
        continue
      }
      add_row $clock $kind $master $pin
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        add_row $clock $kind $master $output
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          check_driver $clock $output
          lappend queue $next
        }
      }
    }
  }
  if {$sinks == 0} {
    error "clock_slew: $clock reaches no register or macro clock pin"
  }
  puts "clock_slew: $clock $corner $mode, [dict size $seen] nets, $sinks register and macro clock pins"
}

# The walk and the timer must agree on the clock nets
set timer_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set timer_nets [get_full_name $net] 1
}
foreach name [dict keys $timer_nets] {
  if {![dict exists $walked $name]} {
    error "clock_slew: the timer's clock net $name is not on either tree"
  }
}
foreach name [dict keys $walked] {
  if {![dict exists $timer_nets $name]} {
    error "clock_slew: the tree's net $name carries no clock for the timer"
  }
}

set out [open $::env(CDIST_OUT) w]
puts $out "# clock slew, corner $corner, mode $mode"
puts $out [join {clock kind cell pin slew_ps} \t]
puts $out [join $rows \n]
puts $out "# pins [llength $rows]"
close $out
