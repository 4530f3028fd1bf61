# Spare cells in clusters on a grid, for metal-only changes: the compact
# derivative's grid (flow/spares.tcl with its own pitch)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# One cluster's cells, by the changes that the block could need later:
#   flop      a register bit behind an APB decode, or a counter bit
#   nand2 x2  address decode and an enable
#   nor2      address decode
#   and2      an enable or a mask on a channel's valid or credit
#   or2       a second term into a flag or an error
#   ao22      a 2:1 mux on a data bit, with an inverter on its select
#   xor2      a counter bit or a CRC tap
#   aoi21     a set or clear term in front of the flop
#   inv x2    the mux select and the flop's QN polarity
#   buf x2    a pair for a hold or load-split fix
# RVT at x1 or x2 only: a spare must not add leakage or a drive that the
# path it joins was never sized for.
set kit {
  flop DFFHQNx1  nand2_0 NAND2x1 nand2_1 NAND2x1 nor2 NOR2x1
  and2 AND2x2    or2 OR2x2       ao22 AO22x1      xor2 XOR2x1
  aoi21 AOI21x1  inv_0 INVx1     inv_1 INVx1      buf_0 BUFx2 buf_1 BUFx2
}
set flavour _ASAP7_75t_R

# Cluster pitch: 15 um across and 11 um up. The released 13 by 11 um grid
# would put about 50 clusters on the derivative's smaller core, over 2 % of
# its logic, and 15 by 12 um only 26 (1.1 %, run c1). At this pitch no cell
# stands more than about 10 um from a cluster outside the macro row.
set pitch_x 15.0
set pitch_y 11.0

# Grid points whose cluster would land on a macro, its halo or a macro
# channel are left out; the logic in the channels has clusters just north
# and south of the row.
set keep_out {}
set halo [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# the clk_core port's net: spare flops join the tree as sinks of the root,
# so that a change needs no new clock wire
set clock_net [[$block findBTerm clk_core] getNet]
if {$clock_net eq "NULL"} {
  error "spares: clk_core has no net"
}

set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set columns [expr {max(1, round([$core dx] / ($pitch_x * $dbu)))}]
set levels [expr {max(1, round([$core dy] / ($pitch_y * $dbu)))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($levels)}]
set tie_master [$db findMaster TIELOx1$flavour]

set clusters 0
set cells 0
for {set level 0} {$level < $levels} {incr level} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $step_x)}]
    set y [expr {[$core yMin] + round(($level + 0.5) * $step_y)}]
    set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    set y [expr {$y - ($y - [$core yMin]) % $row_height}]

    # two rows of cells, about 5 um wide, centred on the point
    set width 0
    foreach {kind name} $kit {
      incr width [[$db findMaster $name$flavour] getWidth]
    }
    set half_width [expr {$width / 4 + [$tie_master getWidth]}]
    set box [list [expr {$x - $half_width}] $y [expr {$x + $half_width}] [expr {$y + 2 * $row_height}]]
    if {[overlaps $box $keep_out]} {
      continue
    }

    set prefix [format "spare_%02d" $clusters]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
    [$tie findITerm L] connect $tie_net
    $tie setLocation [expr {$x - $half_width}] $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1

    set cursor [expr {$x - $half_width + [$tie_master getWidth]}]
    set row_y $y
    foreach {kind name} $kit {
      set master [$db findMaster $name$flavour]
      if {$master eq "NULL"} {
        error "spares: no master $name$flavour"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect $clock_net
        } else {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      if {$cursor + [$master getWidth] > $x + $half_width} {
        set cursor [expr {$x - $half_width}]
        set row_y [expr {$y + $row_height}]
      }
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus PLACED
      set cursor [expr {$cursor + [$master getWidth]}]

      # The flop stays free: a flop that no one may touch stops the clock
      # tree builder. It has no timing path to repair.
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      incr cells
    }
    $tie_net setDoNotTouch 1
    incr clusters
  }
}

global_connect
puts [format "spares: %d clusters of %d cells on a %d x %d grid (%.1f x %.1f um), %d cells and %d tie cells" \
        $clusters [expr {[llength $kit] / 2}] $columns $levels [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] \
        $cells $clusters]
