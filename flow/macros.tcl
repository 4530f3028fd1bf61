# Reorder-store macros: a row of pairs, one pair a die, west of the hub

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# macros by instance name: ring N, high or low half of the beat
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {g_ring.?\[?([0-3])\]?.*u_ram_(high|low)} [$inst getName] -> ring half]} {
    error "macro [$inst getName] is not a ring half"
  }
  dict set macros $ring $half $inst
}
if {[dict size $macros] != 4} {
  error "expected four rings of macros, found [dict size $macros]"
}

set master [[dict get $macros 0 high] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# The pins are all on the macro's west edge, on M4. The macros stand in one
# row across the middle of the die's west part, a pair a die: the high half is
# mirrored so that its pins face east, the low half keeps them on the west, and
# the pair's store and merge logic sits in the channel between the two pin
# edges. Pairs stand back to back, where neither macro has pins.
set channel_width 11.0
set pair_gap 1.5
# The row starts 9 um from the west edge, so that the rows between it and the
# APB pins hold the APB logic (44 um2); at 6 um they held 37 um2.
set row_west 9.0
set row_y [expr {($die_height - $macro_height) / 2.0}]

# Snapped to the site and row grid, and to a fixed phase of the M3 and M5
# tracks (which repeat every 144 nm) at the pin edge. Pin edges at other
# phases left the router hundreds of M4 spacing faults at the pins; these two
# phases, one for each orientation, routed clean. Both are multiples of the
# 54 nm site, so the phases repeat every 432 nm.
set row_height 0.270
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}
proc snap_phase {value phase} {
  return [expr {round(($value - $phase) / 0.432) * 0.432 + $phase}]
}
set mirrored_phase 0.378
set plain_phase 0.162

# Pair slots from the west, by ring. Ring N holds channel N's readback frames
# and trades 132 nets with it, so a grade may set CDIST_RING_ORDER to put each
# pair below or above its channel's pins.
set ring_order {0 1 2 3}
if {[info exists ::env(CDIST_RING_ORDER)]} {
  set ring_order $::env(CDIST_RING_ORDER)
}
if {[lsort $ring_order] ne {0 1 2 3}} {
  error "CDIST_RING_ORDER must name rings 0 to 3 once each, not $ring_order"
}

set pair_width [expr {2 * $macro_width + $channel_width + $pair_gap}]
dict for {ring halves} $macros {
  set pair_west [expr {$row_west + [lsearch -exact $ring_order $ring] * $pair_width}]
  set y [snap $row_y $row_height]
  set high_x [snap_phase $pair_west $mirrored_phase]
  set low_x [snap_phase [expr {$pair_west + $macro_width + $channel_width}] $plain_phase]
  place_macro -macro_name [[dict get $halves high] getName] -location [list $high_x $y] -orientation MY
  place_macro -macro_name [[dict get $halves low] getName] -location [list $low_x $y] -orientation R0
  foreach inst [dict values $halves] {
    $inst setPlacementStatus LOCKED
  }

  # The channel carries 424 pin connections, which leave it at its mouths on
  # M3 and M5. Global placement keeps logic out of it (a soft blockage, which
  # legalization may still use); channels filled with logic left M4 short of
  # tracks at the pin edges.
  set channel_west [expr {$high_x + $macro_width}]
  create_blockage -region [list $channel_west $y $low_x [expr {$y + $macro_height}]] -soft
}
