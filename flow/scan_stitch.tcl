# Scan chains stitched by location after global placement
#
# Eight chains take the clk_core flops and one takes the clk_apb flops, so no
# chain mixes clocks (the approved list has no lock-up latch). Each domain's
# flops are ordered in a serpentine over vertical bands of the die and cut into
# chains of nearly equal length. scan_in[N] feeds the first flop of chain N and
# the last flop's QN drives scan_out[N], which the RTL ties low until now.

set block [ord::get_db_block]
set core_chains 8
set band_width 10.0

source [file join [file dirname [info script]] scan_common.tcl]

set flops [dict create clk_core {} clk_apb {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $source]} {
    error "scan flop [$inst getName] is clocked from '$source'"
  }
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $x] / $band_width)}]
  set along [ord::dbu_to_microns $y]
  if {$band % 2} {
    set along [expr {-$along}]
  }
  dict lappend flops $source [list $band $along $inst]
}

# one chain: scan_in[N] -> buffer -> SI ... QN -> SI ... QN -> buffer -> scan_out[N]
# Each scan port gets a buffer of its own beside its first or last flop,
# because the ports were buffered before the chains joined them.
proc stitch {block chain insts} {
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$in_term getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $port_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous
  lassign [[lindex $insts 0] getLocation] x y
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED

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

  # the tie cell that held the output low goes
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIELO* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      } else {
        error "scan_out\[$chain\] is driven by [$driver getName]"
      }
    }
    $out_term disconnect
    odb::dbNet_destroy $old_net
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$out_buffer findITerm Y] connect $out_net
  $out_term connect $out_net
  lassign [[lindex $insts end] getLocation] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
  return [llength $insts]
}

set core_order [serpentine [dict get $flops clk_core]]
set core_count [llength $core_order]
if {$core_count < $core_chains} {
  error "only $core_count scan flops on clk_core"
}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  set length [stitch $block $chain [lrange $core_order $first $last]]
  puts "scan: chain $chain on clk_core, $length flops"
}
set apb_order [serpentine [dict get $flops clk_apb]]
set length [stitch $block $core_chains $apb_order]
puts "scan: chain $core_chains on clk_apb, $length flops"

# supplies of the new buffers
global_connect
