# Metal-only ECO: CDIST_ECO_PATCH rewires spares in CDIST_ECO_BASE, the list goes to CDIST_ECO_CHANGES
source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(CDIST_ECO_BASE)
set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)

# cells by name: master, location, orientation and placement status
proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $state
}

# pins and ports by name, with the net that each is on
proc pin_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      dict set nets [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set nets [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return $nets
}

set cells_before [cell_state $block]
set pins_before [pin_nets $block]

# Patch commands
# A register is named as in the RTL and the timing reports, without the cell
# suffix that synthesis appends (g_channel[1].u_channel.rx_kind_q[0]).
proc find_register {name} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {$plain eq $name || ([string first "$name\$_" $plain] == 0
                            && [regexp {^\$_[A-Za-z0-9_]+$} [string range $plain [string length $name] end]])} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "eco: register $name matches [llength $matches] cells"
  }
  return [lindex $matches 0]
}

# The nearest cluster whose two buffers are both unused, by distance from the
# given point and then by name, so that a rebuilt base gives the same choice
# for the same placement.
proc free_buffer_pair {x y} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+)_buf_0$} [$inst getName] -> prefix]} {
      continue
    }
    set tie_net [$block findNet ${prefix}_tie_net]
    set free 1
    foreach kind {buf_0 buf_1} {
      set spare [$block findInst ${prefix}_$kind]
      if {$spare eq "NULL" || [[$spare findITerm A] getNet] ne $tie_net || [[$spare findITerm Y] getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lassign [$inst getLocation] spare_x spare_y
      lappend candidates [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] $prefix]
    }
  }
  if {[llength $candidates] == 0} {
    error "eco: no free spare buffer pair is left"
  }
  return [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0 1]
}

# Moves a spare's pin from its tie net to another net. The spares and their
# tie nets are dont_touch, which blocks reconnection, so the flag is lifted for
# the move and set again after it.
proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  $inst setDoNotTouch 1
}

# Two spare buffers in front of a register pin, for hold: the pin's net feeds
# the first buffer, and the second drives the pin.
proc buffer_pair {register pin} {
  set block [ord::get_db_block]
  set inst [find_register $register]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $register has no connected pin $pin"
  }
  set source [$iterm getNet]
  set prefix [free_buffer_pair {*}[$inst getLocation]]
  set first [$block findInst ${prefix}_buf_0]
  set second [$block findInst ${prefix}_buf_1]
  set middle [odb::dbNet_create $block ${prefix}_buf_0_y]
  set output [odb::dbNet_create $block ${prefix}_buf_1_y]

  spare_connect $first A $source
  spare_connect $first Y $middle
  spare_connect $second A $middle
  spare_connect $second Y $output
  $iterm disconnect
  $iterm connect $output
  puts "eco: $prefix buffers $register/$pin"
}

# Patch
global_route -start_incremental
source $::env(CDIST_ECO_PATCH)

# Metal only: the cells, their masters and places are those of the base
set cells_after [cell_state $block]
set faults {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend faults "$name removed"
  } elseif {[dict get $cells_after $name] ne $state} {
    lappend faults "$name changed from {$state} to {[dict get $cells_after $name]}"
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend faults "$name added"
  }
}
if {[llength $faults] > 0} {
  puts [join [lrange $faults 0 19] "\n"]
  error "eco: [llength $faults] cells differ from the base, and a metal-only change adds, removes, moves or resizes none"
}

# Changed pins and the nets that they leave or join
set pins_after [pin_nets $block]
set changed_pins {}
set touched {}
dict for {pin net} $pins_after {
  set old [expr {[dict exists $pins_before $pin] ? [dict get $pins_before $pin] : "-"}]
  if {$old ne $net} {
    lappend changed_pins [list $pin $old $net]
    foreach name [list $old $net] {
      if {$name ne "-" && $name ni $touched} {
        lappend touched $name
      }
    }
  }
}
if {[llength $changed_pins] == 0} {
  error "eco: the patch changed no connection"
}
set cells {}
foreach change $changed_pins {
  set cell [regsub {/[^/]*$} [lindex $change 0] ""]
  if {$cell ni $cells} {
    lappend cells $cell
  }
}

set file [open $::env(CDIST_ECO_CHANGES) w]
puts $file "# [file tail $::env(CDIST_ECO_PATCH)] on [file normalize $::env(CDIST_ECO_BASE)]"
puts $file "# [llength $cells] cells and [llength $touched] nets"
puts $file [format "%-60s %-40s %s" pin before after]
foreach change [lsort -index 0 $changed_pins] {
  puts $file [format "%-60s %-40s %s" {*}$change]
}
puts $file ""
puts $file "nets routed again:"
foreach name [lsort $touched] {
  puts $file "  $name"
}
close $file

# Routing of the touched nets
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set arguments {}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$arguments
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.rpt
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Both reports stay empty when nothing is left, so any line in them fails the stage.
foreach report {6_eco_drc.rpt 6_eco_antennas.rpt} {
  if {[file size $::env(REPORTS_DIR)/$report] > 0} {
    error "eco: the routed layout has violations, see $::env(REPORTS_DIR)/$report"
  }
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: [llength $cells] cells rewired, [llength $touched] nets routed again, no routing or antenna violation"
