# Revision 1.4 on spare cells, on the revision 1.3 layout: the hub's push set
# a cycle ahead, cut-short flags, the readback queue mask, the merge's abort
# for a die that is not usable and its command with no die, the flags' read
# path, the ID and the scan reset of every spare flip-flop. Flip-flops of the
# base and the spares have only QN, so every register is read through its
# complement. Gates are taken in order of how late their inputs come, so that
# the late ones find spares closest to their pins.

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

# A register's output or its complement, from its tree where one carries it,
# else through a spare inverter
proc register_value {name register pin parity near} {
  if {[catch {register_tap $register $pin $parity inv $near} net]} {
    set net [spare_gate $name inv [list A [register_tap $register $pin [expr {!$parity}] inv $near]] -near $near]
  }
  return $net
}

# The output net of a spare flip-flop that holds a register of the revision
# carries the register's complement, and is named for it: u_hub.allow_q[2]
# gives eco_hub_allow_q_n_2. Under the register's own name the complement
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
set reset [register_tap {u_core_reset_sync.released[1]} QN 0 nor2 $apb]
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
# A beat goes to the channels of its mask that an allow flip-flop lets
# through. The issue decision sees the cut on the side of the channels'
# space flags, whose paths have the more room, so a channel cut off counts
# as one with space; every other load of the mask takes mask and allow. The
# allow flip-flop stands by the space flag, with the last two gates of its
# next value, which the late load enable and valid flag reach. The mask side
# takes its output through a chain of buffers. A clone beside the mask
# register would be quicker, but the check against the RTL found no partner
# for one and then could not pair what it feeds.
set load [register_net u_hub.u_broadcast_gate.u_icg ENA]
set valid_next [register_net u_hub.broadcast_valid_q D]
foreach bit {0 1 2 3} {
  set mask_register "u_hub.broadcast_mask_q\[$bit\]"
  set space_register "g_channel\[$bit\].u_channel.space_q"
  set allow_n($bit) [register_output "u_hub.allow_q\[$bit\]"]
  set allow_d [eco_net allow_d_$bit]
  set space_loads [functional_loads [complement $space_register]]
  set beside_space [list [register_pin $space_register QN]]
  set flop [spare_driver [spare_gate allow_$bit flop [list D $allow_d] -output $allow_n($bit) -near $beside_space]]
  set site($bit) [list [$flop findITerm D]]
  # an inverter beside the flip-flop gives allow true to the space side, and
  # a buffer the complement to everything else
  set allow($bit) [spare_gate allow_$bit inv [list A $allow_n($bit)] -near $site($bit)]
  set allow_flop_n($bit) $allow_n($bit)
  set allow_n($bit) [spare_gate allow_n_$bit buf [list A $allow_flop_n($bit)] -near $site($bit)]

  foreach name {load_at load_n_at valid_at valid_n_at loaded_n held_n waiting_n} {
    set ${name}($bit) [eco_net ${name}_$bit]
  }
  # the multiplexer gives the complement of the next value, and the last
  # gate takes reset and scan
  set busy_at($bit) [eco_net busy_at_$bit]
  # the valid flag comes last, so it meets the last multiplexer
  set allow_next_n [spare_gate allow_next_n_$bit ao22 [list A1 $valid_at($bit) A2 $held_n($bit) B1 $valid_n_at($bit) B2 $waiting_n($bit)] \
    -near $site($bit)]
  spare_gate allow_next_$bit nor2 [list A $allow_next_n B $busy_at($bit)] -output $allow_d -near $site($bit)
  spare_gate valid_n_at_$bit inv [list A $valid_at($bit)] -output $valid_n_at($bit) -near $site($bit)
  # with a valid flag: loaded or waiting; without: loaded or held to its end
  set kept_loaded($bit) [eco_net kept_loaded_$bit]
  set end_loaded($bit) [eco_net end_loaded_$bit]
  spare_gate valid_kept_$bit ao22 [list A1 $load_at($bit) A2 $loaded_n($bit) B1 $load_n_at($bit) B2 $kept_loaded($bit)] \
    -output $held_n($bit) -near $site($bit)
  spare_gate valid_ended_$bit ao22 [list A1 $load_at($bit) A2 $loaded_n($bit) B1 $load_n_at($bit) B2 $end_loaded($bit)] \
    -output $waiting_n($bit) -near $site($bit)
  spare_gate load_n_at_$bit inv [list A $load_at($bit)] -output $load_n_at($bit) -near $site($bit)

  # the space side: every load of the space flag sees it raised while the
  # channel is not allowed. The gates that take it into the issue decision,
  # which reaches the ingress, keep the mask itself.
  set mask_gates {}
  foreach iterm $space_loads {
    if {[lsearch -glob [fanout_endpoints $iterm] "u_ingress.*"] < 0} {
      continue
    }
    foreach pin [[$iterm getInst] getITerms] {
      if {[is_signal $pin] && ![$pin isOutputSignal] && $pin ne $iterm} {
        lappend mask_gates $pin
      }
    }
  }
  set space_n [eco_net space_n_$bit]
  take_over $space_register QN $space_n
  spare_gate space_n_$bit and2 [list A [complement $space_register] B $allow($bit)] -output $space_n -near $beside_space

  # the mask side: the gates that take a space flag keep the mask, and every
  # other load takes mask and allow through a gate in front of it, so the
  # mask's own buffers and inverters stay as they are
  set beside_mask [list [register_pin $mask_register QN]]
  set allow_n_mask [eco_net allow_n_mask_$bit]
  set keep_names [lmap iterm $mask_gates {pin_name $iterm}]
  set groups {}
  foreach leaf [logical_loads [complement $mask_register]] {
    lassign $leaf iterm parity
    if {[[$iterm getMTerm] getName] eq "SI" || [pin_name $iterm] in $keep_names} {
      continue
    }
    dict lappend groups [list [[$iterm getNet] getName] $parity] $iterm
  }
  if {[dict size $groups] == 0} {
    error "eco: mask bit $bit has no load outside the issue decision"
  }
  set index 0
  set push_n($bit) ""
  dict for {key pins} $groups {
    lassign $key net_name parity
    set net [existing_net $net_name]
    # parity 0: the pins see the mask's complement, and take push's
    if {$parity} {
      # allow true from an inverter beside each group, so that no inverter
      # drives a long wire
      set allow_here [spare_gate allow_mask_${bit}_$index inv [list A $allow_n_mask] -near $pins]
      spare_gate push_${bit}_$index and2 [list A $net B $allow_here] -loads $pins -near $pins
    } else {
      set out [spare_gate push_n_${bit}_$index or2 [list A $net B $allow_n_mask] -loads $pins -near $pins]
      if {$push_n($bit) eq ""} {
        set push_n($bit) $out
      }
    }
    incr index
  }
  if {$push_n($bit) eq ""} {
    set allow_mask [spare_gate allow_mask_$bit inv [list A $allow_n_mask] -near $beside_mask]
    set push_n($bit) [spare_gate push_n_$bit nand2 [list A [existing_net [lindex [dict keys $groups] 0 0]] B $allow_mask] \
      -near [list [register_pin $mask_register QN]]]
  }
  relay allow_way_$bit $allow_flop_n($bit) $allow_n_mask [centre [loads_of $allow_n_mask]]
}

# The late terms, each through a buffer beside its driver, so that the base
# net gains one load, and from there through a chain of buffers to each
# channel
set load_hub [spare_gate load_hub buf [list A $load] -near [list [net_driver $load]]]
set valid_hub [spare_gate valid_next_hub buf [list A $valid_next] -near [list [net_driver $valid_next]]]
# one buffer of each for channels 0 and 1, one for 2 and 3
foreach pair {low high} {
  set load_sites($pair) [spare_gate load_sites_$pair buf [list A $load] -near [list [net_driver $load]]]
  set valid_sites($pair) [spare_gate valid_next_sites_$pair buf [list A $valid_next] -near [list [net_driver $valid_next]]]
}
foreach bit {0 1 2 3} {
  set pair [expr {$bit < 2 ? "low" : "high"}]
  relay load_to_$bit $load_sites($pair) $load_at($bit) [centre $site($bit)]
  relay valid_next_to_$bit $valid_sites($pair) $valid_at($bit) [centre $site($bit)]
}
set hub [cluster_near [list [net_driver $load] [net_driver $valid_next]]]

# Merge: the wait flag joins the time-out flag, beside the flag's loads
set wait_n [register_output u_merge.disabled_wait_q]
set flag_n [eco_net flag_n]
set hit_loads [functional_loads [complement u_merge.timeout_hit]]
take_over u_merge.timeout_hit QN $flag_n
spare_gate flag_n and2 [list A [complement u_merge.timeout_hit] B $wait_n] -output $flag_n -near $hit_loads
nets wait_d
set wait_flop [spare_driver [spare_gate wait flop [list D $wait_d] -output $wait_n -near [list [net_driver $flag_n]]]]
set merge [cluster_near [list [$wait_flop findITerm D]]]

# Merge: its copy of the usable dies, and the wait on the empty ring of a
# die that is not usable
set state_1 [register_value state_1 {u_merge.state[1]} QN 1 $merge]
set state_n_0 [register_tap {u_merge.state[0]} QN 0 and2 $merge]
set in_data [spare_gate in_data and2 [list A $state_1 B $state_n_0] -near $merge]
set reset_merge [register_tap {u_core_reset_sync.released[1]} QN 0 or2 $merge]
set scan_merge [port_tap scan_en 0 or2 $merge]
set busy_merge [spare_gate busy_merge or2 [list A $reset_merge B $scan_merge] -near $merge]
set idle_merge [spare_gate idle_merge nor2 [list A $reset_merge B $scan_merge] -near $merge]
foreach bit {0 1 2 3} {
  set usable_at($bit) [eco_net usable_at_$bit]
  set usable_here [register_output "u_merge.usable_q\[$bit\]"]
  set usable_d [eco_net usable_merge_d_$bit]
  spare_gate usable_merge_$bit flop [list D $usable_d] -output $usable_here -near $merge
  spare_gate usable_merge_next_$bit nand2 [list A $usable_at($bit) B $idle_merge] -output $usable_d -near $merge
  set usable_true [spare_gate usable_merge_true_$bit inv [list A $usable_here] -near $merge]
  set current_die_n($bit) [register_tap "u_merge.current_die\[$bit\]" QN 0 nor2 $merge]
  set current_die($bit) [register_value current_die_$bit "u_merge.current_die\[$bit\]" QN 1 $merge]
  # the ring is empty and the die not usable
  set ring_valid [register_value ring_valid_$bit "u_store.g_ring\[$bit\].valid" QN 1 $merge]
  set lost_die($bit) [spare_gate lost_die_$bit nor2 [list A $ring_valid B $usable_true] -near $merge]
}
set wait_01 [spare_gate wait_01 ao22 [list A1 $current_die(0) A2 $lost_die(0) B1 $current_die(1) B2 $lost_die(1)] -near $merge]
set wait_23 [spare_gate wait_23 ao22 [list A1 $current_die(2) A2 $lost_die(2) B1 $current_die(3) B2 $lost_die(3)] -near $merge]
set wait_any [spare_gate wait_any or2 [list A $wait_01 B $wait_23] -near $merge]
set wait_data_n [spare_gate wait_data_n nand2 [list A $wait_any B $in_data] -near $merge]
spare_gate wait_next nor2 [list A $wait_data_n B $busy_merge] -output $wait_d -near $merge
set wait_here [spare_gate wait_here buf [list A $wait_n] -near $merge]
foreach bit {0 1 2 3} {
  # the die that the merge gave up on is cut short
  set given_up($bit) [spare_gate given_up_$bit nor2 [list A $current_die_n($bit) B $wait_here] -near $merge]
}

# Merge: a command with no die goes from data straight to its trailer
set state_0 [register_pin {u_merge.state[0]} D]
set some_01 [spare_gate some_01 nand2 [list A [complement {u_merge.active_mask[0]}] B [complement {u_merge.active_mask[1]}]] -near [list $state_0]]
set some_23 [spare_gate some_23 nand2 [list A [complement {u_merge.active_mask[2]}] B [complement {u_merge.active_mask[3]}]] -near [list $state_0]]
set none [spare_gate none nor2 [list A $some_01 B $some_23] -near [list $state_0]]
set reset_state [register_tap {u_core_reset_sync.released[1]} QN 0 nor2 [list $state_0]]
set empty_data_n [spare_gate empty_data_n nand2 [list A $none B $in_data] -near [list $state_0]]
set empty [spare_gate empty nor2 [list A $empty_data_n B $reset_state] -near [list $state_0]]
spare_gate state_0 or2 [list A [$state_0 getNet] B $empty] -loads [list $state_0]

# Shared hub terms: reset or scan, and flip-flops for a register that holds
# an end flit or nothing since reset, a valid header and a valid end flit,
# and the packet going on past this cycle
set reset_hub [register_tap {u_core_reset_sync.released[1]} QN 0 nor2 $hub]
set scan_hub [port_tap scan_en 0 nor2 $hub]
set idle [spare_gate idle nor2 [list A $reset_hub B $scan_hub] -near $hub]
set busy [spare_gate busy or2 [list A $reset_hub B $scan_hub] -near $hub]
set load_hub_n [spare_gate load_hub_n inv [list A $load_hub] -near $hub]
set valid_hub_n [spare_gate valid_next_hub_n inv [list A $valid_hub] -near $hub]
set kind_in_1 [register_net {u_hub.broadcast_kind_q[1]} D]
set kind_in_n_1 [spare_gate kind_in_n_1 inv [list A $kind_in_1] -near $hub]

# after an end flit, read through the complement
set within [register_output u_hub.after_end_q]
nets after_end_d
spare_gate after_end flop [list D $after_end_d] -output $within -near $hub
set after_end [spare_gate after_end_true inv [list A $within] -near $hub]
set kind_in_busy [spare_gate kind_in_busy or2 [list A $kind_in_1 B $busy] -near $hub]
set after_end_busy [spare_gate after_end_busy or2 [list A $after_end B $busy] -near $hub]
spare_gate after_end_next ao22 [list A1 $load_hub A2 $kind_in_busy B1 $load_hub_n B2 $after_end_busy] -output $after_end_d -near $hub

# a valid header and a valid end flit, read through their complements
set header_n [register_output u_hub.header_q]
set end_n [register_output u_hub.end_q]
nets header_d end_d
spare_gate header flop [list D $header_d] -output $header_n -near $hub
spare_gate end flop [list D $end_d] -output $end_n -near $hub
set header [spare_gate header_true inv [list A $header_n] -near $hub]
set end [spare_gate end_true inv [list A $end_n] -near $hub]
set after_end_idle [spare_gate after_end_idle and2 [list A $after_end B $idle] -near $hub]
set header_idle [spare_gate header_idle and2 [list A $header B $idle] -near $hub]
set header_held [spare_gate header_held and2 [list A $valid_hub B $header_idle] -near $hub]
spare_gate header_next ao22 [list A1 $load_hub A2 $after_end_idle B1 $load_hub_n B2 $header_held] -output $header_d -near $hub
set kind_in_idle [spare_gate kind_in_idle nor2 [list A $kind_in_n_1 B $busy] -near $hub]
set end_idle [spare_gate end_idle nor2 [list A $end_n B $busy] -near $hub]
set end_held [spare_gate end_held and2 [list A $valid_hub B $end_idle] -near $hub]
spare_gate end_next ao22 [list A1 $load_hub A2 $kind_in_idle B1 $load_hub_n B2 $end_held] -output $end_d -near $hub

# the packet goes on, read through the complement
set going_on_n [register_output u_hub.going_on_q]
nets going_on_d
set going_on_flop [spare_driver [spare_gate going_on flop [list D $going_on_d] -output $going_on_n -near $hub]]
set going [list [$going_on_flop findITerm D]]
set goes_held_n [eco_net goes_held]
spare_gate going_on_next ao22 [list A1 $load_hub A2 [eco_net goes_loaded] B1 $load_hub_n B2 $goes_held_n] \
  -output $going_on_d -near $going
spare_gate goes_held ao22 [list A1 $valid_hub A2 [eco_net goes_header] B1 $valid_hub_n B2 [eco_net goes_end]] \
  -output $goes_held_n -near $going
set after_or_end [spare_gate after_or_end or2 [list A $after_end B $end] -near $going]
spare_gate goes_loaded nor2 [list A $after_or_end B $busy] -output [existing_net eco_goes_loaded] -near $going
spare_gate goes_header nor2 [list A $header B $busy] -output [existing_net eco_goes_header] -near $going
spare_gate goes_end nor2 [list A $end B $busy] -output [existing_net eco_goes_end] -near $going

set shared {within header_n end_n going_on_n}
foreach name $shared {
  set far($name) [eco_net ${name}_far]
}

# Per channel: next allow value, usable channel and cut-short flag
# Each channel takes reset and scan from the trees beside it. The enable
# comes from revision 1.3's buffer beside the APB slave through a chain of
# buffers, and the flag goes back there for its read the same way. The
# terms are mostly NAND gates, of which each spare cluster has two.
foreach bit {0 1 2 3} {
  set beside $site($bit)
  set reset_here [register_tap {u_core_reset_sync.released[1]} QN 0 or2 $beside]
  set scan_here [port_tap scan_en 0 or2 $beside]
  spare_gate busy_$bit or2 [list A $reset_here B $scan_here] -output $busy_at($bit) -near $beside
  set busy_here $busy_at($bit)
  set idle_here [spare_gate idle_$bit inv [list A $busy_here] -near $beside]

  set enable_n_at($bit) [eco_net enable_n_at_$bit]
  set ready_n [register_output "u_hub.usable_q\[$bit\]"]
  set ready_d [eco_net ready_d_$bit]
  set cut_n($bit) [register_output "u_hub.cut_q\[$bit\]"]
  set cut_d [eco_net cut_d_$bit]
  set dropped_n [register_output "u_hub.dropped_q\[$bit\]"]
  set dropped_d [eco_net dropped_d_$bit]
  set abort($bit) [eco_net abort_$bit]
  set keep [eco_net keep_$bit]
  spare_gate ready_$bit flop [list D $ready_d] -output $ready_n -near $beside
  spare_gate cut_$bit flop [list D $cut_d] -output $cut_n($bit) -near $beside
  spare_gate dropped_$bit flop [list D $dropped_d] -output $dropped_n -near $beside

  # usable: enabled and not cut short, a cycle on, read through the
  # complement
  set cut_or_busy [spare_gate cut_or_busy_$bit nand2 [list A $cut_n($bit) B $idle_here] -near $beside]
  spare_gate ready_next_$bit nor2 [list A $enable_n_at($bit) B $cut_or_busy] -output $ready_d -near $beside
  set usable_n($bit) $ready_n
  set ready [spare_gate ready_true_$bit inv [list A $ready_n] -near $beside]

  # with a load: a header is allowed if usable, a later beat keeps its value
  set within_kept [spare_gate within_kept_$bit nand2 [list A $far(within) B $allow_n($bit)] -near $beside]
  spare_gate loaded_n_$bit nand2 [list A $within_kept B $ready] -output $loaded_n($bit) -near $beside

  # without: a waiting header is allowed if usable, a waiting or issued beat
  # keeps its value, and an end flit that leaves clears it
  set header_kept [spare_gate header_kept_$bit nand2 [list A $far(header_n) B $allow_n($bit)] -near $beside]
  spare_gate waiting_n_$bit nand2 [list A $header_kept B $ready] -output $kept_loaded($bit) -near $beside
  set kept [spare_gate kept_$bit nor2 [list A $allow_n($bit) B $ready_n] -near $beside]
  spare_gate held_end_n_$bit nand2 [list A $kept B $far(end_n)] -output $end_loaded($bit) -near $beside

  # cut short: in the push set but no longer usable while the packet went
  # on, or given up by the merge
  set usable_busy [spare_gate usable_busy_$bit nand2 [list A $ready_n B $idle_here] -near $beside]
  spare_gate dropped_next_$bit aoi21 [list A1 $push_n($bit) A2 $push_n($bit) B $usable_busy] -output $dropped_d -near $beside
  set lost [spare_gate lost_$bit nor2 [list A $dropped_n B $far(going_on_n)] -near $beside]
  spare_gate keep_$bit aoi21 [list A1 $lost A2 $lost B $abort($bit)] -output $keep -near $beside
  spare_gate cut_next_$bit aoi21 [list A1 $cut_n($bit) A2 $keep B $busy_here] -output $cut_d -near $beside
}

# Two buffers beside each shared term drive its wires, one to the channels
# north of the macro row and one to those east and south of it
foreach name $shared {
  set north {}
  set south {}
  foreach iterm [loads_of $far($name)] {
    lassign [pin_position $iterm] x y
    if {$y > [lindex [pin_position [net_driver [set $name]]] 1]} {
      lappend north $iterm
    } else {
      lappend south $iterm
    }
  }
  set first 1
  foreach {side pins} [list north $north south $south] {
    if {[llength $pins] == 0} {
      continue
    }
    if {$first} {
      spare_gate ${name}_$side buf [list A [set $name]] -output $far($name) -near [list [net_driver [set $name]]]
      set first 0
    } else {
      spare_gate ${name}_$side buf [list A [set $name]] -loads $pins -near [list [net_driver [set $name]]]
    }
  }
}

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
      set push_true [spare_gate push_far_true_${bit}_$index inv [list A $push_far] -near $pins]
      spare_gate queue_mask_${bit}_$index and2 [list A $net B $push_true] -loads $pins -near $pins
    } else {
      spare_gate queue_mask_${bit}_$index or2 [list A $net B $push_far] -loads $pins -near $pins
    }
    incr index
  }
  relay push_way_$bit $push_n($bit) $push_far [centre [loads_of $push_far]] 60 xbuf
}

# Cut-short flags in DIE_ENABLE[29:26], read on the core side with the
# response: each flag meets the read decode beside its driver in the APB
# slave, and the result goes to the response register
set die_read_n [existing_net eco_die_read_n]
# a buffer beside the decode drives the four new gates, so that the
# decode's own wire does not grow
set die_read_n [spare_gate die_read_far buf [list A $die_read_n] -near [list [net_driver $die_read_n]]]
foreach bit {0 1 2 3} {
  set data [register_pin "u_regs.response_data\[[expr {26 + $bit}]\]" D]
  set cut_here [eco_net cut_n_read_$bit]
  set flag [spare_gate cut_flag_$bit nor2 [list A $cut_here B $die_read_n] -near [list [net_driver $die_read_n]]]
  spare_gate cut_response_$bit or2 [list A [$data getNet] B $flag] -loads [list $data]
  relay cut_way_$bit $cut_n($bit) $cut_here [centre [loads_of $cut_here]] 60
}
