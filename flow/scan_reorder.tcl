# Scan chains ordered again by clock tree leaf, once the tree exists
#
# A hop from one flop's QN to the next flop's SI has about 23 ps of hold slack
# at FF when both flops share a leaf buffer. Ordered by location alone, most
# hops crossed leaves and took the skew between them, and hold repair then put
# a buffer on two hops in three. Here each domain's flops are grouped by the
# net on their clock pin, the groups are visited in a serpentine by their
# centres, and the flops of a group by nearest neighbour. The chains keep
# their lengths, ports and end buffers.

set block [ord::get_db_block]
set core_chains 8
set band_width 10.0

source [file join [file dirname [info script]] scan_common.tcl]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# leaf net name -> flops, by domain
set leaves [dict create clk_core {} clk_apb {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set source [clock_source $net]
  if {![dict exists $leaves $source]} {
    error "scan flop [$inst getName] is clocked from '$source'"
  }
  dict set leaves $source [$net getName] [concat [expr {[dict exists $leaves $source [$net getName]] ? [dict get $leaves $source [$net getName]] : {}}] [list $inst]]
}

# A domain's flops in chain order: groups by the serpentine of their centres,
# the flops inside a group by nearest neighbour from where the last group ended
proc leaf_order {groups band_width} {
  set entries {}
  dict for {name insts} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    set band [expr {int([ord::dbu_to_microns [expr {round($x)}]] / $band_width)}]
    set along [ord::dbu_to_microns [expr {round($y)}]]
    if {$band % 2} {
      set along [expr {-$along}]
    }
    lappend entries [list $band $along $name]
  }
  set order {}
  set last ""
  foreach group [serpentine $entries] {
    set left [lsort -command compare_names [dict get $groups $group]]
    while {[llength $left]} {
      set best 0
      if {$last ne ""} {
        lassign $last lx ly
        set best_distance ""
        set index 0
        foreach inst $left {
          lassign [centre $inst] x y
          set distance [expr {abs($x - $lx) + abs($y - $ly)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best $index
          }
          incr index
        }
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      set last [centre $inst]
    }
  }
  return $order
}

# stable order of handles by instance name, not by address
proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

# one chain rewired: the buffered scan_in net, each QN to the next SI, the
# last QN to the scan_out buffer, and both buffers moved beside their flops
proc restitch {block chain insts} {
  set previous [$block findNet "scan_in_buffered_$chain"]
  set in_buffer [$block findInst "scan_in_buffer_$chain"]
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$previous eq "NULL" || $in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "scan chain $chain has no port buffers to keep"
  }
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      $output connect $net
    }
    set previous $net
  }
  [$out_buffer findITerm A] connect $previous
  foreach {buffer inst} [list $in_buffer [lindex $insts 0] $out_buffer [lindex $insts end]] {
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  return [llength $insts]
}

# every SI and scan_out buffer input is let go first
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
  }
}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$out_buffer ne "NULL"} {
    [$out_buffer findITerm A] disconnect
  }
}

set core_order [leaf_order [dict get $leaves clk_core] $band_width]
set core_count [llength $core_order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  set length [restitch $block $chain [lrange $core_order $first $last]]
  puts "scan_reorder: chain $chain on clk_core, $length flops over [dict size [dict get $leaves clk_core]] leaves"
}
set apb_order [leaf_order [dict get $leaves clk_apb] $band_width]
set length [restitch $block $core_chains $apb_order]
puts "scan_reorder: chain $core_chains on clk_apb, $length flops over [dict size [dict get $leaves clk_apb]] leaves"

# scan nets left without a load (a flop that ended a chain before) go
foreach net [$block getNets] {
  if {[string match scan_chain* [$net getName]] && [llength [$net getITerms]] < 2} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}

# Repeaters that placement repair put on the old hops now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "scan_reorder: $removed repeaters without a load removed"
