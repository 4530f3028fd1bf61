# Revision 1.4 on spare cells, on the revision 1.3 layout: the hub's push set
# a cycle ahead with its complement for the issue decision, cut-short flags,
# the readback queue mask, the merge's abort for a die that is not usable and
# its command with no die, the flags' read path, the ID and the scan reset of
# every spare flip-flop. Flip-flops of the base and the spares have only QN,
# so every register is read through its complement. Gates are taken in order
# of how late their inputs come, so that the late ones find spares closest to
# their pins, and a register's value is tapped where the base's timing,
# estimated at the start, leaves its paths the most room.

set block [ord::get_db_block]

proc complement {register} {
  return [register_net $register QN]
}

proc existing_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name is missing"
  }
  return $net
}

proc loads_of {net} {
  return [lmap iterm [net_pins $net] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
}

proc functional_loads {net} {
  return [lmap iterm [loads_of $net] {expr {[[$iterm getMTerm] getName] eq "SI" ? [continue] : $iterm}}]
}

# The output net of a spare flip-flop that holds a register of the revision
# carries the register's complement, and is named for it: u_hub.push_q[2]
# gives eco_hub_push_q_n_2. Under the register's own name the complement
# is taken for the register by the check against the RTL, which then fails
# on all that the register feeds.
proc register_output {name} {
  set block [ord::get_db_block]
  if {![regexp {^u_([a-z]+)\.([a-z_]+)(?:\[(\d+)\])?$} $name -> unit register bit]} {
    error "eco: can't name the complement of $name"
  }
  set net eco_${unit}_${register}_n[expr {$bit eq "" ? "" : "_$bit"}]
  if {[$block findNet $net] ne "NULL"} {
    error "eco: net $net exists"
  }
  return [odb::dbNet_create $block $net]
}

proc nets {args} {
  foreach name $args {
    uplevel 1 [list set $name [eco_net $name]]
  }
}

# Timing of the base, for the choice of taps: a new load on a base net slows
# every path through it, so a register's value is taken where its paths have
# the most room. Slow corner, wires extracted from the routed database.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
# the sign-off extraction's cut resistances (ohms) for this estimate only,
# and the database's own afterwards
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set kept_ohms {}
foreach {layer ohms} $cut_ohms {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend kept_ohms $tech_layer [$tech_layer getResistance]
  $tech_layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach {tech_layer ohms} $kept_ohms {
  $tech_layer setResistance $ohms
}
set ::clock_tree_built 1
set ::env(CDIST_FLOW) 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The worst slack through a pin, in the libraries' unit of time (ps), very
# large where no path is timed
proc pin_slack {iterm} {
  set slack [get_property [get_pins [string map {\\ ""} [pin_name $iterm]]] slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return 1e9
  }
  return $slack
}

# A register's value or its complement (parity 1), taken from the net of its
# tree of buffers and inverters whose paths have the most room, through a
# spare buffer beside that net's driver, so that the base net gains only a
# short stub; an inverter beside the buffer gives the other polarity
proc quiet_tap {name register pin parity {target {}} {root_only 0}} {
  set root [register_pin $register $pin]
  set candidates {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] driver flip
    set pending [lrange $pending 1 end]
    set net [$driver getNet]
    if {$net eq "NULL"} {
      continue
    }
    # with a target, the nearest of the nets whose paths keep 60 ps, else
    # the net with the most room
    set slack [pin_slack $driver]
    set score $slack
    if {[llength $target] == 2 && $slack >= 60} {
      lassign [pin_position $driver] x y
      set score [expr {1e6 - (abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]))
                             / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }
    lappend candidates [list $score [pin_name $driver] $driver $flip]
    foreach iterm [$net getITerms] {
      if {!$root_only && [is_signal $iterm] && ![$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        set inverting [regexp {^INV} [[[$iterm getInst] getMaster] getName]]
        lappend pending [list [[$iterm getInst] findITerm Y] [expr {$flip ^ $inverting}]]
      }
    }
  }
  lassign [lindex [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]] 0] score - driver flip
  puts [format "eco: %-18s taps %s, %.0f ps by the estimate" $name [pin_name $driver] [pin_slack $driver]]
  # the nearest of a buffer, an inverter or an XOR2 kept as a buffer
  lassign [pin_position $driver] x y
  set best ""
  foreach function {buf inv xbuf} {
    if {![catch {free_spare $function $x $y} spare]} {
      lassign [box_centre [$spare getBBox]] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $function]
      }
    }
  }
  set function [lindex $best 1]
  set net [spare_gate $name $function [list A [$driver getNet]] -near [list $driver]]
  if {$function eq "inv"} {
    set flip [expr {!$flip}]
  }
  if {$flip != $parity} {
    set net [spare_gate ${name}_n inv [list A $net] -near [list [net_driver $net]]]
  }
  return $net
}

# NOR of two nets on the nearest spare NOR2, or on an AOI21 whose AND takes
# the first net twice; OR likewise on an OR2 or an AO22 with each net twice
proc either_gate {name choices a b args} {
  set options [dict merge {-near {} -output "" -loads {}} $args]
  lassign [centre [dict get $options -near]] x y
  set best ""
  foreach function $choices {
    if {![catch {free_spare $function $x $y} spare]} {
      lassign [box_centre [$spare getBBox]] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $function]
      }
    }
  }
  switch -- [lindex $best 1] {
    nor2 - or2 - and2 - nand2 { set inputs [list A $a B $b] }
    aoi21 { set inputs [list A1 $a A2 $a B $b] }
    ao22 { set inputs [list A1 $a A2 $a B1 $b B2 $b] }
    default { error "eco: $name: no spare for $choices is left" }
  }
  return [spare_gate $name [lindex $best 1] $inputs {*}$args]
}
proc nor_gate {name a b args} {
  return [either_gate $name {nor2 aoi21} $a $b {*}$args]
}
proc or_gate {name a b args} {
  return [either_gate $name {or2 ao22} $a $b {*}$args]
}

# NAND of two nets on the nearest spare NAND2, or on an AOI21 whose third
# input stays on its cluster's tie
proc nand_gate {name a b args} {
  set options [dict merge {-near {}} $args]
  lassign [centre [dict get $options -near]] x y
  set best ""
  foreach function {nand2 aoi21} {
    if {![catch {free_spare $function $x $y} spare]} {
      lassign [box_centre [$spare getBBox]] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $function $spare]
      }
    }
  }
  if {$best eq ""} {
    error "eco: $name: no spare NAND2 or AOI21 is left"
  }
  lassign $best - function spare
  if {$function eq "nand2"} {
    return [spare_gate $name nand2 [list A $a B $b] {*}$args]
  }
  regexp {^(spare_\d+)_} [$spare getName] -> prefix
  set tie [[ord::get_db_block] findNet ${prefix}_tie_net]
  $tie setDoNotTouch 0
  set net [spare_gate $name aoi21 [list A1 $a A2 $b B $tie] {*}$args]
  $tie setDoNotTouch 1
  return $net
}

# The gate inputs where a mask bit meets its channel's space flag: the issue
# decision's own inputs, {pin parity} with parity 1 where the pin sees the
# mask bit itself
proc space_test_pins {bit} {
  set space [find_register "g_channel\[$bit\].u_channel.space_q"]
  set pins {}
  foreach load [logical_loads [register_net "u_hub.broadcast_mask_q\[$bit\]" QN]] {
    lassign $load iterm parity
    set inst [$iterm getInst]
    if {[is_endpoint $inst]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {$other eq $iterm || ![is_signal $other] || [$other isOutputSignal]} {
        continue
      }
      set driver [logical_driver $other]
      if {$driver ne "" && [$driver getInst] eq $space} {
        lappend pins $load
        break
      }
    }
  }
  if {[llength $pins] == 0} {
    error "eco: mask bit $bit meets its space flag in no gate"
  }
  return $pins
}

# Ingress: the mask as it came in
# Every pin that revision 1.3 put on a cut mask goes back to the mask bit
# that fed the cut, and the cut gates and the inverters in front of them
# return to the kit. The buffers that sent the enables east stay, and now
# start the enables' way to the hub.
set released {}
foreach net [$block getNets] {
  if {![regexp {^eco_mask_\d+_\d+$} [$net getName]]} {
    continue
  }
  set gate [spare_driver $net]
  set mask [[$gate findITerm A] getNet]
  foreach iterm [loads_of $net] {
    move_pin $iterm $mask
  }
  lappend released $gate
}
if {[llength $released] == 0} {
  error "eco: no cut mask of revision 1.3 was found"
}
foreach gate $released {
  release_spare $gate
}
foreach bit {0 1 2 3} {
  set net [$block findNet eco_enable_east_$bit]
  if {$net ne "NULL" && [llength [loads_of $net]] == 0} {
    release_spare [spare_driver $net]
  }
}

# Scan reset of the DIE_ENABLE bits
set apb [cluster_near [lmap bit {0 1 2 3} {[spare_driver [existing_net eco_enable_n_$bit]] findITerm D}]]
set reset [quiet_tap reset_apb {u_core_reset_sync.released[1]} QN 0 [centre $apb]]
set scan [port_tap scan_en 0 nor2 $apb]
set idle_apb [spare_gate idle_apb nor2 [list A $reset B $scan] -near $apb]
foreach bit {0 1 2 3} {
  set next [spare_driver [existing_net eco_next_$bit]]
  move_pin [$next findITerm A] $idle_apb
}
set reset_n [existing_net eco_reset_n]
if {[llength [loads_of $reset_n]] == 0} {
  release_spare [spare_driver $reset_n]
}

# ID 0x43440003: bit 0 passes the core's ID again
foreach net [$block getNets] {
  if {[regexp {^eco_response_0_\d+$} [$net getName]]} {
    set response_0 [spare_driver $net]
    move_pin [$response_0 findITerm A2] [[$response_0 findITerm A1] getNet]
  }
}
set id_n [existing_net eco_id_n]
if {[llength [loads_of $id_n]] == 0} {
  release_spare [spare_driver $id_n]
}

# Push set
# A spare flip-flop per channel holds the push set: the channels that the
# beat in the broadcast register goes to. It takes over the loads of the
# mask register's bit, so that the channels' pushes, the CRC domains and the
# readback command see the cut without a gate more, and it stands beside the
# mask register, where the placer gathered those loads. A second spare
# flip-flop holds the complement, the skip set, beside the gates where the
# mask bit meets its channel's space flag in the issue decision: its QN
# gives the push set there without an inverter and with no other load, so
# that the issue decision gains nothing.
#
# Both take their next value from gates by the hub's late load enable and
# valid flag, whose output goes out over buffers to the two flip-flops: with
# a valid beat next, the loaded value (the incoming mask for a header, the
# push set for a later beat) or the waiting one (the push set and, for a
# header, the mask); with none, the push set unless an end flit left. The
# early terms are gated by the usable bit, and the valid flag's selects by
# reset or scan, so that a busy hub clears the next value without a gate
# more. Gates are taken in order of how late their inputs come, so that the
# late ones find the spares nearest to the hub.
set load [register_net u_hub.u_broadcast_gate.u_icg ENA]
set valid_next [register_net u_hub.broadcast_valid_q D]
set hub [cluster_near [list [net_driver $load] [net_driver $valid_next]]]
foreach bit {0 1 2 3} {
  set mask_register "u_hub.broadcast_mask_q\[$bit\]"
  # pins that see the mask's complement stay in its tree, which the push
  # flip-flop takes over below
  set space_pins($bit) [lmap pin [space_test_pins $bit] {expr {[lindex $pin 1] ? $pin : [continue]}}]
  if {[llength $space_pins($bit)] == 0} {
    error "eco: mask bit $bit meets its space flag only through its complement"
  }
  set skip_n($bit) [register_output "u_hub.skip_q\[$bit\]"]
  set skip_d($bit) [eco_net skip_d_$bit]
  set near_space [lmap pin $space_pins($bit) {lindex $pin 0}]
  set skip_flop($bit) [spare_driver [spare_gate skip_$bit flop [list D $skip_d($bit)] -output $skip_n($bit) -near $near_space]]
  foreach pin $space_pins($bit) {
    move_pin [lindex $pin 0] $skip_n($bit)
  }
}
foreach bit {0 1 2 3} {
  set mask_register "u_hub.broadcast_mask_q\[$bit\]"
  set push_n($bit) [register_output "u_hub.push_q\[$bit\]"]
  set push_d($bit) [eco_net push_d_$bit]
  set flop [spare_driver [spare_gate push_$bit flop [list D $push_d($bit)] -output $push_n($bit) \
    -near [list [register_pin $mask_register QN]]]]
  set site($bit) [list [$flop findITerm D]]
  take_over $mask_register QN $push_n($bit)
}

# the late terms, each with a buffer beside its driver: one on the load
# enable with an inverter a pair of channels for its complement, and one on
# the valid flag a pair of channels, with the selects of a valid beat and of
# none, both gated by reset or scan
set busy_selects [eco_net busy_selects]
set busy_own [eco_net busy_own]
set reset_hub [quiet_tap reset_hub {u_core_reset_sync.released[1]} QN 0 [centre $hub]]
set load_bits [spare_gate load_bits buf [list A $load] -near [list [net_driver $load]]]
foreach group {low high} {
  set valid_g($group) [spare_gate valid_$group buf [list A $valid_next] -near [list [net_driver $valid_next]]]
}
foreach group {low high} {
  set load_n($group) [spare_gate load_${group}_n inv [list A $load_bits] -near [list [net_driver $load_bits]]]
  set valid_here $valid_g($group)
  set valid_here_n [spare_gate valid_${group}_n inv [list A $valid_here] -near [list [net_driver $valid_here]]]
  set valid_idle($group) [nor_gate valid_idle_$group $busy_selects $valid_here_n -near [list [net_driver $valid_here_n]]]
  set empty_idle($group) [nor_gate empty_idle_$group $busy_selects $valid_here -near [list [net_driver $valid_here]]]
}

# per channel, the late gates by the hub
foreach bit {0 1 2 3} {
  set group [expr {$bit == 0 || $bit == 3 ? "low" : "high"}]
  foreach name {loaded kept ending} {
    set ${name}($bit) [eco_net ${name}_$bit]
  }
  set with_beat [spare_gate with_beat_$bit ao22 [list A1 $load_bits A2 $loaded($bit) B1 $load_n($group) B2 $kept($bit)] \
    -near [list [net_driver $load_n($group)]]]
  set next [spare_gate push_next_$bit ao22 [list A1 $valid_idle($group) A2 $with_beat B1 $empty_idle($group) B2 $ending($bit)] \
    -near [list [net_driver $with_beat]]]
  set next_of($bit) $next
  set logic($bit) [list [net_driver $next]]
}

# the hub's flip-flops: a register that holds an end flit or nothing since
# reset, a valid header, a valid end flit and the packet going on past this
# cycle, each read through its complement, with selects of their own
set within [register_output u_hub.after_end_q]
set header_n [register_output u_hub.header_q]
set end_n [register_output u_hub.end_q]
set going_on_n [register_output u_hub.going_on_q]
foreach name {after_end_next header_next end_next going_next} {
  set $name [eco_net ${name}_d]
}
foreach name {after_end header end going_on} next {after_end_next header_next end_next going_next} {
  set out [expr {$name eq "after_end" ? $within : ($name eq "header" ? $header_n : ($name eq "end" ? $end_n : $going_on_n))}]
  spare_gate $name flop [list D [set $next]] -output $out -near $hub
}
set load_own [spare_gate load_own buf [list A $load] -near [list [net_driver $load]]]
set valid_own [spare_gate valid_own buf [list A $valid_next] -near [list [net_driver $valid_next]]]
set load_own_n [spare_gate load_own_n inv [list A $load_own] -near $hub]
set valid_own_n [spare_gate valid_own_n inv [list A $valid_own] -near $hub]
set load_idle [nor_gate load_idle $busy_own $load_own_n -near $hub]
set unloaded_idle [nor_gate unloaded_idle $busy_own $load_own -near $hub]
set waiting_idle [spare_gate waiting_idle and2 [list A $unloaded_idle B $valid_own] -near $hub]
set kind_in_1 [register_net {u_hub.broadcast_kind_q[1]} D]
set after_end [spare_gate after_end_true inv [list A $within] -near $hub]
set header [spare_gate header_true inv [list A $header_n] -near $hub]
set end [spare_gate end_true inv [list A $end_n] -near $hub]

# Their next values, each a multiplexer of NAND gates
proc nand_mux {name s0 a s1 b out} {
  upvar hub hub
  set left [nand_gate ${name}_a $s0 $a -near $hub]
  set right [nand_gate ${name}_b $s1 $b -near $hub]
  return [nand_gate $name $left $right -near [list [net_driver $left] [net_driver $right]] {*}[expr {$out eq "" ? "" : [list -output $out]}]]
}
# after an end flit: the incoming kind when loaded, else held; set by reset
set after_end_mux [nand_mux after_end_mux $load_own $kind_in_1 $load_own_n $after_end ""]
or_gate after_end_reset $after_end_mux $busy_own -output $after_end_next -near $hub
# a valid header: loaded behind an end flit, or waiting
nand_mux header_mux $load_idle $after_end $waiting_idle $header $header_next
# a valid end flit: an end flit loaded, or waiting
nand_mux end_mux $load_idle $kind_in_1 $waiting_idle $end $end_next
# the packet goes on: no header next and no end flit leaving
set neither [nor_gate neither $after_end $end -near $hub]
set goes_held [nand_mux goes_held $valid_own $header_n $valid_own_n $end_n ""]
nand_mux going_mux $load_idle $neither $unloaded_idle $goes_held $going_next

# the next values go out to the push and skip flip-flops
foreach bit {0 1 2 3} {
  set skip_here [spare_gate skip_next_$bit inv [list A $next_of($bit)] -near $logic($bit)]
  relay push_way_$bit $next_of($bit) $push_d($bit) [centre $site($bit)] 60
  relay skip_way_$bit $skip_here $skip_d($bit) [centre [list [$skip_flop($bit) findITerm D]]] 60
}

# reset or scan at the hub, from the reset tree's net nearest to it whose
# paths have room
set scan_hub [port_tap scan_en 0 nor2 $hub]
set busy [or_gate busy $reset_hub $scan_hub -near $hub]
spare_gate busy_selects buf [list A $busy] -output $busy_selects -near [list [net_driver $busy]]
spare_gate busy_own buf [list A $busy] -output $busy_own -near [list [net_driver $busy]]
set busy_channels [spare_gate busy_channels buf [list A $busy] -near [list [net_driver $busy]]]

# buffers for the terms that every channel takes
foreach name {after_end within header_n end_n going_on_n} {
  set ${name}_bits [spare_gate ${name}_bits buf [list A [set $name]] -near $hub]
}

# Per channel, the early terms, gated by the usable bit: loaded, a header
# takes the incoming mask and a later beat the push set; waiting, the push
# set and, for a header, the mask; with no beat behind, the push set unless
# an end flit left
foreach bit {0 1 2 3} {
  set mask_register "u_hub.broadcast_mask_q\[$bit\]"
  set beside $logic($bit)
  set push($bit) [spare_gate push_true_$bit inv [list A $push_n($bit)] -near $site($bit)]
  set usable_n($bit) [register_output "u_hub.usable_q\[$bit\]"]
  set usable [spare_gate usable_true_$bit inv [list A $usable_n($bit)] -near $beside]
  set push_usable [spare_gate push_usable_$bit and2 [list A $push($bit) B $usable] -near $beside]
  set mask_usable [spare_gate mask_usable_$bit and2 [list A [register_net $mask_register D] B $usable] -near $beside]
  spare_gate loaded_$bit ao22 [list A1 $after_end_bits A2 $mask_usable B1 $within_bits B2 $push_usable] -output $loaded($bit) -near $beside
  set header_mask [nor_gate header_mask_$bit $header_n_bits [complement $mask_register] -near $beside]
  set header_usable [spare_gate header_usable_$bit and2 [list A $header_mask B $usable] -near $beside]
  or_gate kept_$bit $push_usable $header_usable -output $kept($bit) -near $beside
  spare_gate ending_$bit and2 [list A $push_usable B $end_n_bits] -output $ending($bit) -near $beside
}
foreach bit {0 1 2 3} {
  set busy_ch($bit) [spare_gate busy_$bit buf [list A $busy_channels] -near $logic($bit)]
}

# Taps on the merge and the store, before their spares go to other gates
set state_1 [quiet_tap state_1 {u_merge.state[1]} QN 1]
set state_n_0 [quiet_tap state_n_0 {u_merge.state[0]} QN 0]
foreach bit {0 1 2 3} {
  set current_die($bit) [quiet_tap current_die_$bit "u_merge.current_die\[$bit\]" QN 1]
  set ring_empty($bit) [quiet_tap ring_empty_$bit "u_store.g_ring\[$bit\].valid" QN 0]
  # the command mask's own output: the estimate finds room behind its
  # first inverter that the check does not
  set active_n($bit) [quiet_tap active_n_$bit "u_merge.active_mask\[$bit\]" QN 0 {} 1]
}

# Per channel: usable bit, dropped bit and cut-short flag, near the hub.
# The enable comes from revision 1.3's buffer beside the APB slave over a
# chain of buffers, and the flag goes back there for its read.
foreach bit {0 1 2 3} {
  set beside $logic($bit)
  set enable_n_at($bit) [eco_net enable_n_at_$bit]
  set ready_d [eco_net ready_d_$bit]
  set cut_n($bit) [register_output "u_hub.cut_q\[$bit\]"]
  set cut_d [eco_net cut_d_$bit]
  set dropped_n [register_output "u_hub.dropped_q\[$bit\]"]
  set dropped_d [eco_net dropped_d_$bit]
  set abort($bit) [eco_net abort_$bit]
  spare_gate usable_$bit flop [list D $ready_d] -output $usable_n($bit) -near $beside
  spare_gate dropped_$bit flop [list D $dropped_d] -output $dropped_n -near $beside
  spare_gate cut_$bit flop [list D $cut_d] -output $cut_n($bit) -near $beside

  # usable: enabled and not cut short, a cycle on
  set cut_or_busy [or_gate cut_or_busy_$bit [spare_gate cut_true_$bit inv [list A $cut_n($bit)] -near $beside] $busy_ch($bit) -near $beside]
  nor_gate usable_next_$bit $enable_n_at($bit) $cut_or_busy -output $ready_d -near $beside

  # dropped: in the push set and no longer usable
  set dropping_n [spare_gate dropping_n_$bit nand2 [list A $push($bit) B $usable_n($bit)] -near $beside]
  nor_gate dropped_next_$bit $dropping_n $busy_ch($bit) -output $dropped_d -near $beside

  # cut short: dropped while the packet went on, or given up by the merge
  set lost [nor_gate lost_$bit $dropped_n $going_on_n_bits -near $beside]
  set keep [nor_gate keep_$bit $lost $abort($bit) -near $beside]
  spare_gate cut_next_$bit aoi21 [list A1 $cut_n($bit) A2 $keep B $busy_ch($bit)] -output $cut_d -near $beside
}

# Merge: the wait flag joins the time-out flag, beside the flag's loads
set wait_n [register_output u_merge.disabled_wait_q]
set flag_n [eco_net flag_n]
set hit_loads [functional_loads [complement u_merge.timeout_hit]]
take_over u_merge.timeout_hit QN $flag_n
spare_gate flag_n and2 [list A [complement u_merge.timeout_hit] B $wait_n] -output $flag_n -near $hit_loads
nets wait_d
set wait_flop [spare_driver [spare_gate wait flop [list D $wait_d] -output $wait_n -near [list [net_driver $flag_n]]]]
set merge [cluster_near [list [register_pin {u_merge.state[0]} QN]]]

# Merge: its copy of the usable dies, and the wait on the empty ring of a
# die that is not usable
set in_data [spare_gate in_data and2 [list A $state_1 B $state_n_0] -near $merge]
set reset_merge [quiet_tap reset_merge {u_core_reset_sync.released[1]} QN 0 [centre $merge]]
set scan_merge [port_tap scan_en 0 or2 $merge]
set busy_merge [or_gate busy_merge $reset_merge $scan_merge -near $merge]
set idle_merge [nor_gate idle_merge $reset_merge $scan_merge -near $merge]
foreach bit {0 1 2 3} {
  set usable_at($bit) [eco_net usable_at_$bit]
  set usable_here [register_output "u_merge.usable_q\[$bit\]"]
  set usable_d [eco_net usable_merge_d_$bit]
  spare_gate usable_merge_$bit flop [list D $usable_d] -output $usable_here -near $merge
  spare_gate usable_merge_next_$bit nand2 [list A $usable_at($bit) B $idle_merge] -output $usable_d -near $merge
  # the ring is empty and the die not usable
  set lost_die($bit) [spare_gate lost_die_$bit and2 [list A $ring_empty($bit) B $usable_here] -near $merge]
}
set wait_01 [spare_gate wait_01 ao22 [list A1 $current_die(0) A2 $lost_die(0) B1 $current_die(1) B2 $lost_die(1)] -near $merge]
set wait_23 [spare_gate wait_23 ao22 [list A1 $current_die(2) A2 $lost_die(2) B1 $current_die(3) B2 $lost_die(3)] -near $merge]
set wait_any [or_gate wait_any $wait_01 $wait_23 -near $merge]
set wait_data_n [spare_gate wait_data_n nand2 [list A $wait_any B $in_data] -near $merge]
nor_gate wait_next $wait_data_n $busy_merge -output $wait_d -near $merge
set wait_here [spare_gate wait_here inv [list A $wait_n] -near $merge]
foreach bit {0 1 2 3} {
  # the die that the merge gave up on is cut short
  set given_up($bit) [spare_gate given_up_$bit and2 [list A $current_die($bit) B $wait_here] -near $merge]
}

# Merge: a command with no die goes from data straight to its trailer
set state_0 [register_pin {u_merge.state[0]} D]
set some_01 [spare_gate some_01 nand2 [list A $active_n(0) B $active_n(1)] -near $merge]
set some_23 [spare_gate some_23 nand2 [list A $active_n(2) B $active_n(3)] -near $merge]
set none [nor_gate none $some_01 $some_23 -near $merge]
set empty_data_n [spare_gate empty_data_n nand2 [list A $none B $in_data] -near $merge]
set empty [nor_gate empty $empty_data_n $reset_merge -near [list $state_0]]
or_gate state_0 [$state_0 getNet] $empty -loads [list $state_0] -near [list $state_0]

# Long ways: the enables from the APB side, the usable dies to the merge and
# the dies that it gave up on back to the hub
foreach bit {0 1 2 3} {
  relay enable_way_$bit [existing_net eco_enable_far_$bit] $enable_n_at($bit) [centre [loads_of $enable_n_at($bit)]] 60 xbuf
  relay usable_way_$bit $usable_n($bit) $usable_at($bit) [centre [loads_of $usable_at($bit)]] 60 xbuf
  relay abort_way_$bit $given_up($bit) $abort($bit) [centre [loads_of $abort($bit)]]
}

# Readback queue: a command keeps the channels that took its end flit
foreach bit {0 1 2 3} {
  set loads [loads_reaching "u_hub.rb_cmd_mask\[$bit\]" QN [list "^u_merge\\.g_queue\\\[\\d\\\]\\.entry\\\[$bit\\\]\\\$_\\w+/D\$"]]
  if {[llength $loads] == 0} {
    error "eco: command mask bit $bit reaches no queue entry"
  }
  set groups {}
  foreach load $loads {
    lassign $load iterm parity
    dict lappend groups [list [[$iterm getNet] getName] $parity] $iterm
  }
  set push_far [eco_net push_far_$bit]
  set index 0
  dict for {key pins} $groups {
    lassign $key net_name parity
    set net [existing_net $net_name]
    # the net carries the command bit's complement when parity is 0
    if {$parity} {
      spare_gate queue_mask_${bit}_$index and2 [list A $net B $push_far] -loads $pins -near $pins
    } else {
      set push_n_far [spare_gate push_far_n_${bit}_$index inv [list A $push_far] -near $pins]
      or_gate queue_mask_${bit}_$index $net $push_n_far -loads $pins -near $pins
    }
    incr index
  }
  relay queue_way_$bit $push($bit) $push_far [centre [loads_of $push_far]] 60 xbuf
}

# Cut-short flags in DIE_ENABLE[29:26], read on the core side with the
# response: each flag meets the read decode, and the result joins the
# response register's input beside the register
set die_read_n [existing_net eco_die_read_n]
# a buffer beside the decode drives the four new gates, so that the
# decode's own wire does not grow
set die_read_n [spare_gate die_read_far buf [list A $die_read_n] -near [list [net_driver $die_read_n]]]
# Where the response bit comes from an inverter, a NAND takes the
# inverter's input and the flag's complement, and the inverter is tied off;
# else an OR takes the bit and the flag.
foreach bit {0 1 2 3} {
  set data [register_pin "u_regs.response_data\[[expr {26 + $bit}]\]" D]
  set cut_here [eco_net cut_n_read_$bit]
  set driver [net_driver [$data getNet]]
  set inverter [expr {[$driver getTypeName] eq "dbITerm" && [regexp {^INV} [[[$driver getInst] getMaster] getName]]
                      && [llength [loads_of [$data getNet]]] == 1}]
  if {$inverter} {
    set flag_n [or_gate cut_flag_n_$bit $die_read_n $cut_here -near [list $data]]
    nand_gate cut_response_$bit [[[$driver getInst] findITerm A] getNet] $flag_n -loads [list $data] -near [list $data]
  } else {
    set flag [nor_gate cut_flag_$bit $die_read_n $cut_here -near [list $data]]
    or_gate cut_response_$bit [$data getNet] $flag -loads [list $data] -near [list $data]
  }
  relay cut_way_$bit $cut_n($bit) $cut_here [centre [loads_of $cut_here]] 60
}
