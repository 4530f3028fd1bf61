# Scan flops in place of plain ones, before placement
#
# ASAP7's scan flop SDFH has the D, CLK and QN of DFFHQN plus SE and SI, so each
# DFFHQNxN becomes SDFHxN of the same drive and threshold. Synchronizer stages
# and the reset synchronizers stay plain: no chain passes through a crossing.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  # Only the synchronizer instances themselves: a bare match on "sync" also
  # took the merge unit's functional synced flags out of the chains.
  set name [$inst getName]
  if {[regexp {(^|\.)u_[a-z_]+_(sync|monitor)\.} $name]} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept synchronizer flops kept plain"
