# Port registers and channel logic held at their pins during global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set um2 [expr {double($dbu) * $dbu}]

# Without these regions the placer pulled channel 3 to the south-east, mixed
# with channel 0, and the ingress to the north middle: each channel's logic
# follows its store ring (ring N stands Nth from the west) more than its pins.

# interface, port pattern, instance prefix of its unit
set interfaces {
  ch0      ch0_*  g_channel[0].u_channel.
  ch1      ch1_*  g_channel[1].u_channel.
  ch2      ch2_*  g_channel[2].u_channel.
  ch3      ch3_*  g_channel[3].u_channel.
  ingress  ing_*  u_ingress.
  readback rbo_*  u_merge.
}
set units {
  ch0 g_channel[0]. ch1 g_channel[1]. ch2 g_channel[2]. ch3 g_channel[3].
  ingress u_ingress. hub u_hub. store u_store. merge u_merge. apb u_apb. regs u_regs.
}

# A port's registers fill at most half of the free rows in their strip, to
# leave room for legalization and for repair to upsize the flops.
set strip_fill 0.5

# Along the edge, a strip reaches this far past its first and last pin.
set pin_margin 1.0

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_repeater {inst} {
  return [regexp {^(INV|BUF)x} [[$inst getMaster] getName]]
}

# A port's register: for an input, the flops whose D it drives; for an output,
# the flop that drives it. Inverters and buffers on the way go with the
# register, because each output leaves a QN through an inverter.
proc port_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set nets [list $net]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            lappend cells $inst
          } elseif {[is_repeater $inst]} {
            lappend cells $inst
            lappend next [[$inst findITerm Y] getNet]
          }
        }
      }
      set nets $next
    }
    return $cells
  }

  for {set depth 0} {$depth < 3} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[[$driver getMaster] isSequential]} {
      return [concat $cells [list $driver]]
    }
    if {![is_repeater $driver]} {
      return {}
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Duplicates dropped in first-seen order. Sorting the handles would order by
# their addresses, which change from run to run.
proc unique {items} {
  set seen {}
  foreach item $items {
    dict set seen $item 1
  }
  return [dict keys $seen]
}

proc cells_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

# free row area inside a box, in dbu squared: rows less taps and placement
# blockages, which the placer counts as taken (the macro channels are soft
# ones). Rows and taken spans are gathered once, by row height.
proc free_area {box} {
  lassign $box x0 y0 x1 y1
  if {![info exists ::port_regions_rows]} {
    set block [ord::get_db_block]
    set ::port_regions_rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      dict set ::port_regions_rows [list [$row_box yMin] [$row_box yMax]] rows [list [$row_box xMin] [$row_box xMax]] 1
    }
    set taken {}
    foreach inst [$block getInsts] {
      if {[$inst isFixed] && [[$inst getMaster] isCore]} {
        lappend taken [$inst getBBox]
      }
    }
    foreach blockage [$block getBlockages] {
      lappend taken [$blockage getBBox]
    }
    foreach taken_box $taken {
      dict for {level spans} $::port_regions_rows {
        lassign $level low high
        if {[$taken_box yMin] < $high && [$taken_box yMax] > $low} {
          dict set ::port_regions_rows $level taken [list [$taken_box xMin] [$taken_box xMax]] 1
        }
      }
    }
  }
  set area 0.0
  dict for {level spans} $::port_regions_rows {
    lassign $level low high
    set height [expr {min($y1, $high) - max($y0, $low)}]
    if {$height <= 0} {
      continue
    }
    foreach row [dict keys [dict get $spans rows]] {
      lassign $row left right
      set left [expr {max($x0, $left)}]
      set right [expr {min($x1, $right)}]
      if {$right <= $left} {
        continue
      }
      set width [expr {$right - $left}]
      if {[dict exists $spans taken]} {
        foreach taken [dict keys [dict get $spans taken]] {
          lassign $taken taken_left taken_right
          set overlap [expr {min($right, $taken_right) - max($left, $taken_left)}]
          if {$overlap > 0} {
            set width [expr {$width - $overlap}]
          }
        }
      }
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

# the edge that a port group's pins stand on, and their extent along it
proc pin_extent {bterms} {
  set die [[ord::get_db_block] getDieArea]
  set low ""
  set high ""
  set edges {}
  foreach bterm $bterms {
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} {
      set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
    } else {
      set edge east
    }
    dict set edges $edge 1
    if {$edge in {south north}} {
      lassign [list [$box xMin] [$box xMax]] along_low along_high
    } else {
      lassign [list [$box yMin] [$box yMax]] along_low along_high
    }
    if {$low eq "" || $along_low < $low} {
      set low $along_low
    }
    if {$high eq "" || $along_high > $high} {
      set high $along_high
    }
  }
  if {[dict size $edges] != 1} {
    error "port group spans the edges [dict keys $edges]"
  }
  return [list [dict keys $edges] $low $high]
}

# A band along an edge, from low to high along it and from offset to
# offset + depth into the core, that deepens a row (a site pair on the west
# edge) at a time until the cells fill no more than the given share of its
# free rows. Returns the box and its free area.
proc fit_band {edge low high offset area fill} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set depth 0
  while 1 {
    switch $edge {
      south {
        set box [list $low [expr {[$core yMin] + $offset}] $high [expr {[$core yMin] + $offset + $depth}]]
        set step [$site getHeight]
      }
      north {
        set box [list $low [expr {[$core yMax] - $offset - $depth}] $high [expr {[$core yMax] - $offset}]]
        set step [$site getHeight]
      }
      west {
        set box [list [expr {[$core xMin] + $offset}] $low [expr {[$core xMin] + $offset + $depth}] $high]
        set step [expr {2 * [$site getWidth]}]
      }
      default {
        error "no band on the $edge edge"
      }
    }
    if {$depth > 0} {
      set free [free_area $box]
      if {$free > 0 && $area <= $fill * $free} {
        return [list $box $free]
      }
    }
    if {$depth > [$core dy] / 2} {
      error "no band on the $edge edge holds [expr {$area / 1e6}] um2"
    }
    incr depth $step
  }
}

# Both placers keep every other cell out of a region, whatever its type, so
# it is declared exclusive.
proc make_region {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

proc report_region {name box area free} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set um2 [expr {double($dbu) * $dbu}]
  puts [format "port_regions: %-14s (%6.2f %5.2f) to (%6.2f %5.2f) um, cells %6.1f um2 in %6.1f um2 of free rows (%2.0f %%)" \
          $name {*}[lmap value $box {expr {$value / double($dbu)}}] [expr {$area / $um2}] [expr {$free / $um2}] \
          [expr {100.0 * $area / $free}]]
}

# Port registers
set ports {}
set port_member {}
foreach {interface pattern unit} $interfaces {
  set bterms {}
  set cells {}
  set unregistered 0
  set foreign 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    lappend bterms $bterm
    set found [port_cells $bterm]
    set registered 0
    foreach inst $found {
      if {[[$inst getMaster] isSequential]} {
        if {[string first $unit [plain_name $inst]] != 0} {
          incr foreign
          set found {}
          break
        }
        set registered 1
      }
    }
    if {!$registered} {
      incr unregistered
      continue
    }
    lappend cells {*}$found
  }
  if {[llength $cells] == 0} {
    error "no registers at the $interface ports"
  }
  set cells [unique $cells]
  foreach inst $cells {
    dict set port_member $inst 1
  }
  dict set ports $interface [dict create bterms $bterms cells $cells area [cells_area $cells]]
  set flops 0
  foreach inst $cells {
    incr flops [[$inst getMaster] isSequential]
  }
  puts [format "port_regions: %-8s %3d ports, %3d registers and %3d repeaters; %d ports have none, %d have one outside %s" \
          $interface [llength $bterms] $flops [expr {[llength $cells] - $flops}] $unregistered $foreign $unit]
}

# Unit of each cell
# Named cells (registers and clock gates) carry their unit in the name. Any
# other cell takes the unit with the largest net-weighted vote among its
# labelled neighbours, round by round. Clock and scan pins cast no vote, and
# nets of more than 64 cells are left out, because they join units without
# carrying their data.
set unit_of {}
set pending {}
set total_area 0.0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![[$inst getMaster] isCore]} {
    continue
  }
  set total_area [expr {$total_area + [cells_area [list $inst]]}]
  set name [plain_name $inst]
  set found ""
  foreach {unit prefix} $units {
    if {[string first $prefix $name] == 0} {
      set found $unit
      break
    }
  }
  if {$found ne ""} {
    dict set unit_of $inst $found
  } else {
    lappend pending $inst
  }
}
array set neighbours {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ni {CLK GCLK SE SI}} {
      lappend cells [$iterm getInst]
    }
  }
  set cells [unique $cells]
  set count [llength $cells]
  if {$count < 2 || $count > 64} {
    continue
  }
  set weight [expr {1.0 / ($count - 1)}]
  foreach inst $cells {
    if {![dict exists $unit_of $inst]} {
      foreach other $cells {
        if {$other ne $inst} {
          lappend neighbours($inst) $other $weight
        }
      }
    }
  }
}
while {[llength $pending]} {
  set decided {}
  set left {}
  foreach inst $pending {
    set votes {}
    if {[info exists neighbours($inst)]} {
      foreach {other weight} $neighbours($inst) {
        if {[dict exists $unit_of $other]} {
          set unit [dict get $unit_of $other]
          if {[dict exists $votes $unit]} {
            set weight [expr {[dict get $votes $unit] + $weight}]
          }
          dict set votes $unit $weight
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -real -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $votes]] 0]
      lappend decided $inst $best
    } else {
      lappend left $inst
    }
  }
  if {[llength $decided] == 0} {
    break
  }
  dict for {inst unit} $decided {
    dict set unit_of $inst $unit
  }
  set pending $left
}
puts "port_regions: [dict size $unit_of] cells by unit, [llength $pending] joined to none"

# Port strips
# Channel strips first and the west ones between them, because regions may
# not overlap.
set margin [expr {round($pin_margin * $dbu)}]
set south_limit [$core yMin]
set north_limit [$core yMax]
set west_limit [$core xMin]
set strips {}
set strip_area 0.0
set strip_free 0.0
foreach interface {ch0 ch1 ch2 ch3 ingress readback} {
  set port [dict get $ports $interface]
  lassign [pin_extent [dict get $port bterms]] edge low high
  set low [expr {$low - $margin}]
  set high [expr {$high + $margin}]
  if {$edge eq "west"} {
    set low [expr {max($low, $south_limit)}]
    set high [expr {min($high, $north_limit)}]
  } else {
    set low [expr {max($low, [$core xMin])}]
    set high [expr {min($high, [$core xMax])}]
  }
  lassign [fit_band $edge $low $high 0 [dict get $port area] $strip_fill] box free
  switch $edge {
    south {
      set south_limit [expr {max($south_limit, [lindex $box 3])}]
    }
    north {
      set north_limit [expr {min($north_limit, [lindex $box 1])}]
    }
    west {
      set west_limit [expr {max($west_limit, [lindex $box 2])}]
    }
  }
  dict set strips $interface [list $edge $low $high $box]
  set strip_area [expr {$strip_area + [dict get $port area]}]
  set strip_free [expr {$strip_free + $free}]
  make_region port_$interface $box [dict get $port cells]
  report_region port_$interface $box [dict get $port area] $free
}

# Channel bodies
# The rest of each channel goes into a band behind its strip, filled as
# densely as the core is on average, so that the units left outside keep
# their share. The front end, hub and store stay free: fenced as well, their
# cells that the vote gave to a neighbour were stranded far away, and ingress
# and merge paths failed by up to 310 ps.
set core_free [free_area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
set body_fill [expr {($total_area - $strip_area) / ($core_free - $strip_free)}]
set body_area 0.0
set body_free 0.0
foreach interface {ch0 ch1 ch2 ch3} {
  lassign [dict get $strips $interface] edge low high strip_box
  set cells {}
  dict for {inst unit} $unit_of {
    if {$unit eq $interface && ![dict exists $port_member $inst]} {
      lappend cells $inst
    }
  }
  set area [cells_area $cells]
  set offset [expr {[lindex $strip_box 3] - [lindex $strip_box 1]}]
  lassign [fit_band $edge [expr {max($low, $west_limit)}] $high $offset $area $body_fill] box free
  make_region body_$interface $box $cells
  report_region body_$interface $box $area $free
  set body_area [expr {$body_area + $area}]
  set body_free [expr {$body_free + $free}]
}
# APB
# The APB pins face the west end of the macro row, and the narrow rows
# between them and the first macro hold the clk_apb logic. Left free, the
# placer moved it east of the row, and clk_apb arrived 80 ps later.
set apb_bterms {}
foreach bterm [$block getBTerms] {
  if {[string match apb_* [$bterm getName]]} {
    lappend apb_bterms $bterm
  }
}
lassign [pin_extent $apb_bterms] edge low high
set floor [lindex [dict get $strips readback] 3 3]
set ceiling [lindex [dict get $strips ingress] 3 1]
set cells {}
dict for {inst unit} $unit_of {
  if {$unit eq "apb" && ![dict exists $port_member $inst]} {
    lappend cells $inst
  }
}
set area [cells_area $cells]

# the rows west of the macro row end where the first macro's halo begins
set gap_east [$core xMax]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box xMin] == [$core xMin] && [$row_box xMax] < $gap_east
      && [$row_box yMin] >= $low && [$row_box yMax] <= $high} {
    set gap_east [$row_box xMax]
  }
}

# taller, a row at a time each way, until the cells fill no more than half
set step [[[lindex [$block getRows] 0] getSite] getHeight]
while 1 {
  set box [list [$core xMin] $low $gap_east $high]
  set free [free_area $box]
  if {$free > 0 && $area <= $strip_fill * $free} {
    break
  }
  if {$low <= $floor && $high >= $ceiling} {
    if {$area > 0.85 * $free} {
      error "port_regions: the APB logic ([expr {$area / $um2}] um2) does not fit west of the macro row"
    }
    break
  }
  set low [expr {max($floor, $low - $step)}]
  set high [expr {min($ceiling, $high + $step)}]
}
make_region port_apb $box $cells
report_region port_apb $box $area $free
set body_area [expr {$body_area + $area}]
set body_free [expr {$body_free + $free}]

puts [format "port_regions: %.1f um2 of cells left outside the regions, in %.1f um2 of free rows (%.0f %%)" \
        [expr {($total_area - $strip_area - $body_area) / $um2}] [expr {($core_free - $strip_free - $body_free) / $um2}] \
        [expr {100 * ($total_area - $strip_area - $body_area) / ($core_free - $strip_free - $body_free)}]]
