# Threshold voltage by slack on a routed database: reads CDIST_ODB, SLOW_LIB_FILES,
# FAST_LIB_FILES, CDIST_SDC and CDIST_OUT, or the design that the flow has loaded

proc vt_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc vt_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc vt_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} $master
}

# slack in ps, or an empty string for no constrained path
proc vt_slack {pin delay} {
  set slack [get_property $pin slack_$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

proc vt_lowest {values} {
  set lowest ""
  foreach value $values {
    if {$value ne "" && ($lowest eq "" || $value < $lowest)} {
      set lowest $value
    }
  }
  return $lowest
}

# the cell's own pins, and the drivers of its inputs, whose delay follows the
# cell's input capacitance
proc vt_watched_pins {cell} {
  set own [get_pins -of_objects $cell]
  set drivers {}
  foreach pin $own {
    if {[get_property $pin direction] ne "input"} continue
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers $driver
      }
    }
  }
  list $own $drivers
}

# {own setup, own hold, driver setup, driver hold}
proc vt_cell_slacks {cell} {
  lassign [vt_watched_pins $cell] own drivers
  set result {}
  foreach pins [list $own $drivers] {
    lappend result [vt_lowest [lmap pin $pins { vt_slack $pin max }]]
    lappend result [vt_lowest [lmap pin $pins { vt_slack $pin min }]]
  }
  return $result
}

proc vt_worst {delay scene} {
  vt_lowest [lmap path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    get_property $path slack
  }]
}

proc vt_violations {delay scene} {
  set names {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  lsort -unique $names
}

proc vt_counts {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set flavour [vt_flavour $master]
    if {$flavour ne "" && ![vt_physical $master]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc vt_count_line {label counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set line [format "%-8s" $label]
  foreach flavour {R L SL} {
    set count [dict get $counts $flavour]
    append line [format "  %-2s %6d (%5.1f %%)" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
  return $line
}

proc vt_swap {name master} {
  if {![replace_cell [get_cells $name] $master]} {
    error "vt_by_slack: $name can't take $master"
  }
}

# {name key slacks} by setup slack, most first, then by name; cells under
# their margin are left out
proc vt_rank {names candidates} {
  set ranked {}
  foreach name $names {
    set slacks [vt_cell_slacks [get_cells $name]]
    set setup [lindex $slacks 0]
    if {$setup ne "" && $setup < [lindex [dict get $candidates $name] 3]} continue
    set key [expr {$setup eq "" ? 1e9 : round($setup * 1000) / 1000.0}]
    lappend ranked [list $name $key $slacks]
  }
  lsort -real -decreasing -index 1 [lsort -index 0 $ranked]
}

# A swap stands if the cell keeps the setup margin, its drivers keep it (or
# lose nothing where they were already under it) and no watched pin loses hold
# slack below the hold margin.
proc vt_passes {before after own_margin setup_margin hold_margin} {
  lassign $before own_setup own_hold driver_setup driver_hold
  lassign $after new_own_setup new_own_hold new_driver_setup new_driver_hold
  set tolerance 0.01
  if {$new_own_setup ne "" && $new_own_setup < $own_margin} {
    return 0
  }
  if {$new_driver_setup ne "" && $driver_setup ne ""
      && $new_driver_setup < min($setup_margin, $driver_setup) - $tolerance} {
    return 0
  }
  foreach old [list $own_hold $driver_hold] new [list $new_own_hold $new_driver_hold] {
    if {$new ne "" && $old ne "" && $new < min($hold_margin, $old) - $tolerance} {
      return 0
    }
  }
  return 1
}

set setup_margin [vt_setting CDIST_VT_SETUP_MARGIN 10]
set port_margin [vt_setting CDIST_VT_PORT_MARGIN 8]
set hold_margin [vt_setting CDIST_VT_HOLD_MARGIN 10]
set batch_size [vt_setting CDIST_VT_BATCH 200]
set out [vt_setting CDIST_OUT [vt_setting REPORTS_DIR .]]
file mkdir $out
set started [clock milliseconds]

# Design and libraries, unless the flow has loaded them
set standalone [expr {[ord::get_db_block] eq "NULL"}]
if {$standalone} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $::env(CDIST_ODB)
}
set scenes [lmap scene [sta::scenes] { $scene name }]
if {"slow" ni $scenes || "fast" ni $scenes} {
  error "vt_by_slack: needs the corners slow and fast, and has $scenes"
}

# Parasitics
# Same cut resistances (ohms) as the sign-off extraction. The timer sees the
# extracted wires only through a SPEF that it reads, once for each corner.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [vt_setting RCX_RULES $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
set spef [file join $out vt_by_slack.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
file delete $spef

# Constraints
# Read after the parasitics, since the port delays count from the clock arrival
# on the routed tree. scan_en stays free, as in the flow, so that shift paths
# keep their hold checks.
set ::env(CDIST_FLOW) 1
set ::clock_tree_built 1
read_sdc $::env(CDIST_SDC)
set_propagated_clock [all_clocks]

# Starting point
set counts_before [vt_counts]
set worst_before [dict create]
foreach {delay scene} {max slow min fast} {
  dict set worst_before $delay [vt_worst $delay $scene]
  dict set violations_before $delay [vt_violations $delay $scene]
}
puts "vt_by_slack: setup margin $setup_margin ps ($port_margin ps more on port paths), hold margin $hold_margin ps, batches of $batch_size"
puts "vt_by_slack: before, worst setup (slow) [format %.2f [dict get $worst_before max]] ps, worst hold (fast) [format %.2f [dict get $worst_before min]] ps"

# Port paths
# With both corners loaded, the constraints take another register as the
# reference of the port budgets than a one-corner session does, and port paths
# came out up to 7.5 ps better through the common clock path. Cells on them keep
# the larger margin.
set port_cells [dict create]
foreach {ports side walk} [list [all_inputs -no_clocks] -from {get_fanout -from} [all_outputs] -to {get_fanin -to}] {
  set timed [lmap port $ports {
    if {![llength [find_timing_paths $side $port -path_delay max -scenes slow]]} continue
    set port
  }]
  if {[llength $timed]} {
    foreach cell [{*}$walk $timed -only_cells] {
      dict set port_cells [get_full_name $cell] 1
    }
  }
}

# Candidates
# Clock tree cells keep their threshold. Their delay moves the arrival at
# every register below them, the skew that the tree builder balanced and the
# mean arrival that the port budgets count from.
set candidates {}
set clock_cells 0
set fixed_cells 0
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  set flavour [vt_flavour $master]
  if {$flavour ni {L SL} || [vt_physical $master]} continue
  set name [get_full_name $cell]
  set clock 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
  }
  if {$clock} {
    incr clock_cells
    continue
  }
  if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    incr fixed_cells
    continue
  }
  set base [string range $master 0 end-[string length $flavour]]
  set targets {}
  foreach target [expr {$flavour eq "SL" ? {R L} : {R}}] {
    if {[llength [get_lib_cells -quiet */$base$target]]} {
      lappend targets $target
    }
  }
  if {[llength $targets]} {
    set margin [expr {[dict exists $port_cells $name] ? $setup_margin + $port_margin : $setup_margin}]
    dict set candidates $name [list $base $flavour $targets $margin]
  }
}
set on_ports [llength [lmap name [dict keys $candidates] { if {![dict exists $port_cells $name]} continue; set name }]]
puts "vt_by_slack: [dict size $candidates] candidates ($on_ports on port paths), $clock_cells clock tree cells and $fixed_cells dont_touch cells kept"

# Passes by target: R for every candidate, then L for the SLVT cells that R failed
set swaps {}
set rounds 0
foreach target {R L} {
  set queue [lsort [dict keys [dict filter $candidates script {name entry} {
    expr {$target in [lindex $entry 2] && [vt_flavour [get_property [get_cells $name] ref_name]] eq [lindex $entry 1]}
  }]]]

  # Batches, most slack first and ranked again before each. A cell that fails
  # in a batch is tried once more on its own, since the cells that shared its
  # path may have caused the failure.
  set rejected {}
  foreach round {batched single} {
    if {$round eq "single"} {
      set queue [lmap entry [vt_rank $rejected $candidates] { lindex $entry 0 }]
      set rejected {}
    }
    while {[llength $queue]} {
      incr rounds
      if {$round eq "batched"} {
        set ranked [vt_rank $queue $candidates]
        set batch [lrange $ranked 0 $batch_size-1]
        set queue [lmap entry [lrange $ranked $batch_size end] { lindex $entry 0 }]
      } else {
        set batch [vt_rank [lindex $queue 0] $candidates]
        set queue [lrange $queue 1 end]
      }
      if {![llength $batch]} continue

      foreach entry $batch {
        set name [lindex $entry 0]
        vt_swap $name [lindex [dict get $candidates $name] 0]$target
      }

      # failed swaps are undone until the rest hold; a batch that won't settle is undone whole
      set kept $batch
      set failed {}
      for {set attempt 0} {$attempt < 4} {incr attempt} {
        set failed {}
        set passed {}
        foreach entry $kept {
          lassign $entry name key slacks
          set margin [lindex [dict get $candidates $name] 3]
          if {[vt_passes $slacks [vt_cell_slacks [get_cells $name]] $margin $setup_margin $hold_margin]} {
            lappend passed $entry
          } else {
            lappend failed $entry
          }
        }
        if {![llength $failed]} break
        foreach entry $failed {
          set name [lindex $entry 0]
          vt_swap $name [join [lrange [dict get $candidates $name] 0 1] ""]
          lappend rejected $name
        }
        set kept $passed
      }
      if {[llength $failed]
          || [vt_worst max slow] < min($setup_margin, [dict get $worst_before max]) - 0.01
          || [vt_worst min fast] < min($hold_margin, [dict get $worst_before min]) - 0.01} {
        foreach entry $kept {
          set name [lindex $entry 0]
          vt_swap $name [join [lrange [dict get $candidates $name] 0 1] ""]
          lappend rejected $name
        }
        set kept {}
      }
      foreach entry $kept {
        dict set swaps [lindex $entry 0] $target
      }
    }
  }
}

# Result
set counts_after [vt_counts]
set worst_after [dict create]
foreach {delay scene} {max slow min fast} {
  dict set worst_after $delay [vt_worst $delay $scene]
  dict set violations_after $delay [vt_violations $delay $scene]
}
set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
set report [open [file join $out vt_by_slack.rpt] w]
foreach channel [list stdout $report] {
  puts $channel "vt_by_slack: [dict size $swaps] cells swapped in $rounds rounds, [format %.1f $seconds] s"
  puts $channel "vt_by_slack: [vt_count_line before $counts_before]"
  puts $channel "vt_by_slack: [vt_count_line after $counts_after]"
  foreach {delay label corner} {max setup slow min hold fast} {
    puts $channel [format "vt_by_slack: worst %s (%s) %.2f ps before, %.2f ps after" $label $corner \
                     [dict get $worst_before $delay] [dict get $worst_after $delay]]
  }
}
close $report
set listing [open [file join $out vt_by_slack_swaps.txt] w]
foreach name [lsort [dict keys $swaps]] {
  lassign [dict get $candidates $name] base flavour
  puts $listing "$name $base$flavour $base[dict get $swaps $name]"
}
close $listing

if {$standalone} {
  write_db [file join $out vt_by_slack.odb]
}

# A violation that was not there before stops the flow
foreach {delay label} {max setup min hold} {
  set new {}
  foreach endpoint [dict get $violations_after $delay] {
    if {$endpoint ni [dict get $violations_before $delay]} {
      lappend new $endpoint
    }
  }
  set worst [dict get $worst_after $delay]
  if {[llength $new] || ($worst < 0 && $worst < [dict get $worst_before $delay] - 0.01)} {
    error "vt_by_slack: $label fails at [llength $new] new endpoints ([lrange $new 0 4]), worst [format %.2f $worst] ps"
  }
}
