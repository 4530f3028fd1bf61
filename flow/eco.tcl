# Metal-only ECO: CDIST_ECO_PATCH rewires spares in CDIST_ECO_BASE, the list goes to
# CDIST_ECO_CHANGES, and the spares in use and cells retired to CDIST_ECO_SPARES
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
  set prefix [free_buffer_pair {*}[pin_position $iterm]]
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

# Functional patches
# A patch names registers, their pins and the spare kit's functions, never a
# net or gate that synthesis named, so that one script serves every grade.

# The net on a register's pin
proc register_net {register pin} {
  set iterm [[find_register $register] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $register has no connected pin $pin"
  }
  return [$iterm getNet]
}

proc register_pin {register pin} {
  set iterm [[find_register $register] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $register has no pin $pin"
  }
  return $iterm
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_signal {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}]
}

proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] eq "BLOCK"}]
}

proc is_repeater {inst} {
  return [expr {![is_endpoint $inst] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]}]
}

# Loads of a net, seen through buffers and inverters: {pin parity} pairs,
# where parity 1 means that the pin sees the net's complement
proc logical_loads {net {parity 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![is_signal $iterm] || [$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set flip [regexp {^INV} [[$inst getMaster] getName]]
        lappend loads {*}[logical_loads [$output getNet] [expr {$parity ^ $flip}]]
      }
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

# The register pins that a gate's input reaches, up to the first registers
proc fanout_endpoints {iterm} {
  set endpoints {}
  set seen {}
  set pending [list [$iterm getInst]]
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![is_signal $output] || ![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if {![is_signal $load] || [$load isOutputSignal]} {
          continue
        }
        if {[is_endpoint [$load getInst]]} {
          dict set endpoints [string map {\\ ""} [pin_name $load]] 1
        } else {
          lappend pending [$load getInst]
        }
      }
    }
  }
  return [dict keys $endpoints]
}

# Loads of a register's output whose fan-out ends only at register pins that
# match one of the patterns (regular expressions on the plain name). When
# strict, a load that reaches both kinds can't be split by metal alone, and
# stops the patch.
proc loads_reaching {register pin patterns {strict 1}} {
  set chosen {}
  foreach load [logical_loads [register_net $register $pin]] {
    lassign $load iterm parity
    if {[is_endpoint [$iterm getInst]]} {
      set endpoints [list [string map {\\ ""} [pin_name $iterm]]]
    } else {
      set endpoints [fanout_endpoints $iterm]
    }
    set inside 0
    set outside 0
    foreach endpoint $endpoints {
      set match 0
      foreach pattern $patterns {
        if {[regexp -- $pattern $endpoint]} {
          set match 1
          break
        }
      }
      incr [expr {$match ? "inside" : "outside"}]
    }
    if {$strict && $inside > 0 && $outside > 0} {
      error "eco: [pin_name $iterm] on $register/$pin reaches $inside chosen and $outside other register pins"
    }
    if {$inside > 0 && $outside == 0} {
      lappend chosen $load
    }
  }
  return $chosen
}

# The cell that drives a pin, seen back through buffers and inverters
proc logical_driver {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[is_signal $pin] && [$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Loads of a register's output on gates whose every input comes from the
# given registers alone, such as a compare of a field with a constant
proc loads_fed_only_by {register pin registers} {
  set sources [lmap name $registers {[find_register $name] getName}]
  set chosen {}
  foreach load [logical_loads [register_net $register $pin]] {
    lassign $load iterm parity
    set inst [$iterm getInst]
    if {[is_endpoint $inst]} {
      continue
    }
    set inside 1
    foreach input [$inst getITerms] {
      if {![is_signal $input] || [$input isOutputSignal]} {
        continue
      }
      set driver [logical_driver $input]
      if {$driver eq "" || [[$driver getInst] getName] ni $sources} {
        set inside 0
      }
    }
    if {$inside} {
      lappend chosen $load
    }
  }
  return $chosen
}

# A net that carries a register's output, or its complement with parity 1,
# taken from a buffer or inverter of its tree, or from the register's own pin
# when it drives none. Of these, the one whose driver has the shortest way to
# a free spare of the given function plus, where pins are given, from there
# on to their centre. A patch so adds only a short wire to a strong driver,
# never a load to the weak root of a large tree such as a reset.
proc register_tap {register pin parity function {near {}}} {
  return [tree_tap [register_pin $register $pin] $parity $function $near "$register/$pin"]
}

# The same for an input port, such as scan_en
proc port_tap {port parity function {near {}}} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco: port $port has no net"
  }
  return [tree_tap $bterm $parity $function $near $port]
}

proc tree_tap {root parity function near label} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^(spare_\\d+)_${function}(_\\d+)?\$" [$inst getName] -> prefix] && [spare_is_free $inst $prefix]} {
      lappend spares [box_centre [$inst getBBox]]
    }
  }
  if {[llength $spares] == 0} {
    error "eco: no free spare $function is left"
  }
  set target {}
  if {[llength $near] > 0} {
    set points [lmap iterm $near {pin_position $iterm}]
    set target [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}] \
                     [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]]
  }
  set candidates {}
  set pending [list [list $root 0 1]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] driver flip root_pin
    set pending [lrange $pending 1 end]
    set net [$driver getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$flip == $parity} {
      lassign [pin_position $driver] driver_x driver_y
      set distance [tcl::mathfunc::min {*}[lmap spare $spares {
        lassign $spare spare_x spare_y
        expr {abs($spare_x - $driver_x) + abs($spare_y - $driver_y)
              + ([llength $target] ? abs([lindex $target 0] - $spare_x) + abs([lindex $target 1] - $spare_y) : 0)}
      }]]
      lappend candidates [list $root_pin $distance [$net getName]]
    }
    foreach iterm [$net getITerms] {
      if {[is_signal $iterm] && ![$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        set inverting [regexp {^INV} [[[$iterm getInst] getMaster] getName]]
        lappend pending [list [[$iterm getInst] findITerm Y] [expr {$flip ^ $inverting}] 0]
      }
    }
  }
  if {[llength $candidates] == 0} {
    error "eco: no net carries $label with parity $parity"
  }
  set best [lindex [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $candidates]]] 0]
  return [[ord::get_db_block] findNet [lindex $best 2]]
}

# Spare cells by function: the pins of each, output last. xbuf is an XOR2
# whose B stays on its tie cell, a buffer for signals in no hurry.
set ::spare_pins {
  flop {D QN} nand2 {A B Y} nor2 {A B Y} and2 {A B Y} or2 {A B Y}
  ao22 {A1 A2 B1 B2 Y} xor2 {A B Y} aoi21 {A1 A2 B Y} inv {A Y} buf {A Y} xbuf {A Y}
}
set ::spare_kind {xbuf xor2}

proc spare_kind {function} {
  return [expr {[dict exists $::spare_kind $function] ? [dict get $::spare_kind $function] : $function}]
}

proc spare_is_free {inst prefix} {
  set block [ord::get_db_block]
  set tie_net [$block findNet ${prefix}_tie_net]
  foreach iterm [$inst getITerms] {
    if {![is_signal $iterm] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    } elseif {[$iterm getNet] ne $tie_net} {
      return 0
    }
  }
  return 1
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The position of a pin: the centre of its shapes, else of its cell
proc pin_position {iterm} {
  if {[$iterm getTypeName] eq "dbBTerm"} {
    return [box_centre [$iterm getBBox]]
  }
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [box_centre [[$iterm getInst] getBBox]]
}

# The free spare of a function nearest to a point, by the centre of the spare
# and then by name, so that a rebuilt base gives the same choice
proc free_spare {function x y} {
  set function [spare_kind $function]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^(spare_\\d+)_${function}(_\\d+)?\$" [$inst getName] -> prefix]} {
      continue
    }
    if {[spare_is_free $inst $prefix]} {
      lassign [box_centre [$inst getBBox]] spare_x spare_y
      lappend candidates [list [expr {abs($spare_x - $x) + abs($spare_y - $y)}] [$inst getName]]
    }
  }
  if {[llength $candidates] == 0} {
    error "eco: no free spare $function is left"
  }
  return [[ord::get_db_block] findInst [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0 1]]
}

# The tie pin of the spare cluster nearest to the centre of the given pins,
# for -near: gates placed by it fill that cluster and then its neighbours, so
# that a group of them stays together
proc cluster_near {pins} {
  set points [lmap iterm $pins {pin_position $iterm}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_tie$} [$inst getName]]} {
      lassign [box_centre [$inst getBBox]] tie_x tie_y
      lappend candidates [list [expr {abs($tie_x - $x) + abs($tie_y - $y)}] [$inst getName]]
    }
  }
  set tie [[ord::get_db_block] findInst [lindex [lsort -real -index 0 [lsort -index 1 $candidates]] 0 1]]
  return [list [$tie findITerm L]]
}

# A new net for a patch, named after the patch's own signal
proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet eco_$name] ne "NULL"} {
    error "eco: net eco_$name exists"
  }
  return [odb::dbNet_create $block eco_$name]
}

# The driver pins of a net, and its loads
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[is_signal $iterm]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Takes the spare of a function nearest to the pins that it will join, and
# wires it. inputs is a list of pin and net; options: -loads, the pins that
# its output will drive; -output, a net of the patch that it drives (else
# eco_NAME is made); -near, the pins whose centre chooses the spare (else the
# drivers of its inputs and the pins that its output reaches); -at, a point
# in database units that chooses it instead. Returns the output net.
proc spare_gate {name function inputs args} {
  set options [dict merge {-loads {} -output "" -near {} -at {}} $args]
  set pins [dict get $::spare_pins $function]
  if {[llength $inputs] != 2 * ([llength $pins] - 1)} {
    error "eco: $name: $function takes inputs [lrange $pins 0 end-1]"
  }
  set output [dict get $options -output]
  set near [dict get $options -near]
  if {[llength [dict get $options -at]] == 2} {
    set near {}
  } elseif {[llength $near] == 0} {
    foreach {pin net} $inputs {
      foreach iterm [net_pins $net] {
        if {[$iterm isOutputSignal]} {
          lappend near $iterm
        }
      }
    }
    lappend near {*}[dict get $options -loads]
    if {$output ne ""} {
      lappend near {*}[net_pins $output]
    }
  }
  if {[llength [dict get $options -at]] == 2} {
    lassign [dict get $options -at] x y
  } elseif {[llength $near] == 0} {
    error "eco: $name has no placed pin to go by"
  } else {
    set points [lmap iterm $near {pin_position $iterm}]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  }
  set spare [free_spare $function $x $y]

  if {$output eq ""} {
    set output [eco_net $name]
  }
  foreach {pin net} $inputs {
    spare_connect $spare $pin $net
  }
  spare_connect $spare [lindex $pins end] $output
  foreach iterm [dict get $options -loads] {
    move_pin $iterm $output
  }
  lassign [box_centre [$spare getBBox]] spare_x spare_y
  puts [format "eco: %-18s %-6s %-18s %6.1f um from its pins' centre" $name $function [$spare getName] \
          [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $output
}

# The driver pin of a net
proc net_driver {net} {
  foreach iterm [net_pins $net] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  error "eco: [$net getName] has no driver"
}

# A chain of spare buffers that carries a net to a far point: the first
# beside its driver, so that a weak spare never drives a long wire, then one
# every step (in um) of the way, the last driving the net given.
proc relay {name source target point {step 40} {function buf}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_position [net_driver $source]] x0 y0
  lassign $point x1 y1
  set stages [expr {1 + int((abs($x1 - $x0) + abs($y1 - $y0)) / ($step * double($dbu)))}]
  set net $source
  for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {round($x0 + ($x1 - $x0) * $stage / double($stages))}]
    set y [expr {round($y0 + ($y1 - $y0) * $stage / double($stages))}]
    set options [list -at [list $x $y]]
    if {$stage == $stages - 1} {
      lappend options -output $target
    }
    # an XOR2 where one is left, else a buffer
    if {$function ne "xbuf" || [catch {spare_gate ${name}_$stage xbuf [list A $net] {*}$options} next]} {
      set next [spare_gate ${name}_$stage buf [list A $net] {*}$options]
    }
    set net $next
  }
  return $net
}

# The centre of some pins, in database units
proc centre {pins} {
  set points [lmap iterm $pins {pin_position $iterm}]
  return [list [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
               [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]]
}

# Moves an input pin to another net
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}

# Gives a spare that an earlier revision took back to the kit: its inputs go
# to its cluster's tie net and its output is cut off. Its output net must have
# no load left.
proc release_spare {inst} {
  set block [ord::get_db_block]
  if {![regexp {^(spare_\d+)_} [$inst getName] -> prefix]} {
    error "eco: [$inst getName] is no spare"
  }
  set tie_net [$block findNet ${prefix}_tie_net]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![is_signal $iterm] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[llength [net_pins $net]] > 1 || [llength [$net getBTerms]] > 0} {
        error "eco: [$inst getName] still drives [$net getName]"
      }
      $iterm disconnect
      odb::dbNet_destroy $net
    } else {
      $tie_net setDoNotTouch 0
      $iterm disconnect
      $iterm connect $tie_net
      $tie_net setDoNotTouch 1
    }
  }
  $inst setDoNotTouch 1
  puts "eco: [$inst getName] is free again"
}

# The spare that drives a net, or an error
proc spare_driver {net} {
  foreach iterm [net_pins $net] {
    if {[$iterm isOutputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  error "eco: no spare drives [$net getName]"
}

# Scan inputs in a register output's tree of buffers and inverters, as
# {pin parity repeaters} lists, the repeaters being those on the way
proc scan_paths {net {parity 0} {way {}}} {
  set paths {}
  foreach iterm [$net getITerms] {
    if {![is_signal $iterm] || [$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set flip [regexp {^INV} [[$inst getMaster] getName]]
        lappend paths {*}[scan_paths [$output getNet] [expr {$parity ^ $flip}] [concat $way [list $inst]]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend paths [list $iterm $parity $way]
    }
  }
  return $paths
}

# Hands a register output's functional loads to a new net of the same
# polarity, and leaves the scan chain on the register. A scan input behind
# hold buffers keeps them, which must then serve it alone; any other scan
# input moves to the register's own pin first, so that the buffers and
# inverters that it shared with the logic go with the logic.
proc take_over {register pin net} {
  set root [register_net $register $pin]
  set kept {}
  foreach path [scan_paths $root] {
    lassign $path iterm parity way
    if {[llength [lsearch -all -inline -regexp [lmap inst $way {$inst getName}] {^hold}]] > 0} {
      foreach inst $way {
        set output [[$inst findITerm Y] getNet]
        if {[llength [net_pins $output]] != 2} {
          error "eco: hold buffer [$inst getName] on the scan path of $register/$pin drives other loads"
        }
      }
      lappend kept [lindex $way 0]
      continue
    }
    if {$parity} {
      error "eco: [pin_name $iterm] sees the complement of $register/$pin"
    }
    if {[$iterm getNet] ne $root} {
      move_pin $iterm $root
    }
  }
  set moved 0
  foreach iterm [net_pins $root] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI" || [$iterm getInst] in $kept} {
      continue
    }
    move_pin $iterm $net
    incr moved
  }
  return $moved
}

# Cells whose outputs drive nothing, a port aside
proc unloaded_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_endpoint $inst] || [[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![is_signal $iterm] || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0 || [llength [net_pins $net]] > 1} {
        set loaded 1
      }
    }
    if {$outputs > 0 && !$loaded} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}

proc nearest_tie_net {x y} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_tie$} [$inst getName]]} {
      lassign [box_centre [$inst getBBox]] tie_x tie_y
      lappend candidates [list [expr {abs($tie_x - $x) + abs($tie_y - $y)}] [$inst getName]]
    }
  }
  set tie [[ord::get_db_block] findInst [lindex [lsort -integer -index 0 [lsort -index 1 $candidates]] 0 1]]
  return [[$tie findITerm L] getNet]
}

# Cells that the patch left without a load: their inputs go to the nearest
# spare tie net and their output nets are removed, so that they load nothing
# and can serve as spares. Repeated, since a retired cell can unload its driver.
proc retire_unloaded {before} {
  set block [ord::get_db_block]
  set retired {}
  while {1} {
    set cells [lmap name [unloaded_cells] {expr {$name in $before || $name in $retired ? [continue] : $name}}]
    if {[llength $cells] == 0} {
      break
    }
    foreach name $cells {
      set inst [$block findInst $name]
      set tie_net [nearest_tie_net {*}[box_centre [$inst getBBox]]]
      foreach iterm [$inst getITerms] {
        if {![is_signal $iterm] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
          $iterm disconnect
          odb::dbNet_destroy $net
        } else {
          $tie_net setDoNotTouch 0
          move_pin $iterm $tie_net
          $tie_net setDoNotTouch 1
        }
      }
      lappend retired $name
      puts "eco: $name lost its loads and is tied off"
    }
  }
  return $retired
}

# Patch
set unloaded_before [unloaded_cells]
global_route -start_incremental
# in a scope of its own, so that its names meet none of this script's
apply {{path} {source $path}} $::env(CDIST_ECO_PATCH)
set retired [retire_unloaded $unloaded_before]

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

# Spares by cluster: those taken and those left
set used {}
set left {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_([a-z0-9]+?)(_\d+)?$} [$inst getName] -> prefix function]} {
    continue
  }
  if {$function eq "tie"} {
    continue
  }
  if {[spare_is_free $inst $prefix]} {
    dict lappend left $prefix $function
  } else {
    lappend used $inst
  }
}
puts $file ""
puts $file "spares left by cluster:"
dict for {prefix functions} [lsort -stride 2 -index 0 $left] {
  puts $file [format "  %-10s %2d  %s" $prefix [llength $functions] [lsort $functions]]
}
close $file

# Spares that the patch took, with the net each drives, and retired cells,
# for the floorplan check
set file [open $::env(CDIST_ECO_SPARES) w]
puts $file "# [file tail $::env(CDIST_ECO_PATCH)]: spare cells in use and cells retired"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used] {
  set drives "-"
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm] && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set drives [[$iterm getNet] getName]
    }
  }
  puts $file "used [$inst getName] [[$inst getMaster] getName] $drives"
}
foreach name [lsort $retired] {
  puts $file "retired $name [[[$block findInst $name] getMaster] getName]"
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
