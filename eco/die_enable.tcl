# Revision 1.3 on spare cells: the DIE_ENABLE register at word 0x006, written
# from the held APB command in the access cycle; its readback, the ID's new
# version bits and the end of the error at 0x006, all on the APB side; and the
# cut of every header's die mask. Flip-flops of the base have only QN, so
# every register below is read through its complement.

proc complement {register} {
  return [register_net $register QN]
}

# Where the logic goes: the decode, the write and the four flip-flops in the
# spare cluster nearest to the APB registers and its neighbours, so that the
# core's access strobe and reset are the only signals that come in from afar;
# the readback beside the APB slave's response flip-flops; each mask cut
# beside its loads, with the enables sent east on buffered wires, the only
# new wires through the ingress logic north of the macro row. Other gates go
# beside the drivers of their inputs. The access strobe and the reset are
# taken where their trees pass nearest to a free spare.
set apb [cluster_near [concat [list [register_pin u_apb.request_write QN]] \
  [lmap bit {0 1 2 3 4 5 6 7 8 9} {register_pin "u_apb.request_address\[$bit\]" QN}]]]

# Request decode: word 0x006 and word 0x000
foreach bit {0 1 2 3 4 5 6 7 8 9} {
  set address_n($bit) [complement "u_apb.request_address\[$bit\]"]
}
set low_03_n [spare_gate low_03_n nand2 [list A $address_n(0) B $address_n(3)] -near $apb]
set low_45_n [spare_gate low_45_n nand2 [list A $address_n(4) B $address_n(5)] -near $apb]
set low_67_n [spare_gate low_67_n nand2 [list A $address_n(6) B $address_n(7)] -near $apb]
set low_89_n [spare_gate low_89_n nand2 [list A $address_n(8) B $address_n(9)] -near $apb]
set low_0345 [spare_gate low_0345 nor2 [list A $low_03_n B $low_45_n] -near $apb]
set low_6789 [spare_gate low_6789 nor2 [list A $low_67_n B $low_89_n] -near $apb]
set low [spare_gate low and2 [list A $low_0345 B $low_6789] -near $apb]
set high_21 [spare_gate high_21 nor2 [list A $address_n(2) B $address_n(1)] -near $apb]
set low_21 [spare_gate low_21 and2 [list A $address_n(2) B $address_n(1)] -near $apb]
set die_read [spare_gate die_read and2 [list A $low B $high_21] -near $apb]
set die_read_n [spare_gate die_read_n nand2 [list A $low B $high_21] -near $apb]
set id [spare_gate id and2 [list A $low B $low_21] -near $apb]
set id_n [spare_gate id_n nand2 [list A $low B $low_21] -near $apb]
set request_n [spare_gate request_n or2 [list A [complement u_apb.request_write] B $die_read_n] -near $apb]

# Write in the access cycle
set access_n [register_tap u_regs.access QN 0 buf]
set access_west [spare_gate access_west buf [list A $access_n]]
set write [spare_gate write nor2 [list A $access_west B $request_n] -near $apb]
set write_n [spare_gate write_n or2 [list A $access_west B $request_n] -near $apb]
set reset [register_tap {u_core_reset_sync.released[1]} QN 0 inv $apb]
set reset_n [spare_gate reset_n inv [list A $reset]]

# Register bits, reset to 1: QN carries the complement of each enable
foreach bit {0 1 2 3} {
  set enable_n($bit) [eco_net enable_n_$bit]
  set data_n [complement "u_apb.request_data\[$bit\]"]
  set hold_n [spare_gate hold_n_$bit ao22 [list A1 $write A2 $data_n B1 $write_n B2 $enable_n($bit)] -near $apb]
  set next [spare_gate next_$bit nand2 [list A $reset_n B $hold_n] -near $apb]
  spare_gate enable_$bit flop [list D $next] -output $enable_n($bit) -near $apb
  set enable($bit) [spare_gate enable_$bit inv [list A $enable_n($bit)] -near $apb]
  set enable_far($bit) [spare_gate enable_far_$bit buf [list A $enable_n($bit)] -near $apb]
}

# A net in the polarity that its loads want: value is the true signal, and
# parity 1 asks for its complement
proc polarity {name value parity loads} {
  if {$parity} {
    return [spare_gate ${name}_n inv [list A $value] -near $loads]
  }
  return $value
}

# Readback: the loads of each response bit that reach only its prdata flop
# take the revision's value, which the APB slave captures with the response
foreach bit {0 1 2 3} {
  set loads [loads_reaching "u_regs.response_data\[$bit\]" QN [list "^u_apb\\.prdata\\\[$bit\\\]\\\$_\\w+/D\$"]]
  if {[llength $loads] == 0} {
    error "eco: response bit $bit reaches no prdata flop"
  }
  set groups {}
  foreach load $loads {
    lassign $load iterm parity
    dict lappend groups [list [[$iterm getNet] getName] $parity] $iterm
  }
  set index 0
  dict for {key pins} $groups {
    lassign $key net_name parity
    set net [[ord::get_db_block] findNet $net_name]
    set name response_${bit}_$index
    set response [polarity ${name}_true $net [expr {!$parity}] $pins]
    switch $bit {
      0 {
        set value [spare_gate $name ao22 [list A1 $response A2 $id_n B1 $enable(0) B2 $die_read] -near $pins]
      }
      1 {
        set extra [spare_gate ${name}_extra ao22 [list A1 $enable(1) A2 $die_read B1 $id B2 $id] -near $pins]
        set value [spare_gate $name or2 [list A $response B $extra] -near $pins]
      }
      default {
        set value [spare_gate $name ao22 [list A1 $enable($bit) A2 $die_read B1 $response B2 $response] -near $pins]
      }
    }
    set driver [polarity ${name}_out $value [expr {!$parity}] $pins]
    foreach iterm $pins {
      move_pin $iterm $driver
    }
    incr index
  }
}

# No error at 0x006
set loads [loads_reaching u_regs.response_error QN [list {^u_apb\.pslverr_q\$_\w+/D$}]]
if {[llength $loads] == 0} {
  error "eco: the response error reaches no pslverr flop"
}
set index 0
foreach load $loads {
  lassign $load iterm parity
  set name error_$index
  set response [polarity ${name}_true [$iterm getNet] [expr {!$parity}] [list $iterm]]
  set value [spare_gate $name and2 [list A $response B $die_read_n] -near [list $iterm]]
  move_pin $iterm [polarity ${name}_out $value [expr {!$parity}] [list $iterm]]
  incr index
}

# Die mask: the loads of each mask bit that reach only the die-mask fields
# of the skid and decode registers and the packet's mask, and the compare of
# the mask with zero in the header check (fed by the mask bits alone, and
# reaching only the drop flags, the error and ready). Each is cut where it
# stands, from the net that now drives it, so the raw header bits keep their
# wiring to the CRC terms and the data fields.
set mask_fields {
  {^u_ingress\.g_skid\[[01]\]\.entry_q\[16[2-5]\]\$_\w+/D$}
  {^u_ingress\.decode_q\[16[2-5]\]\$_\w+/D$}
  {^u_ingress\.packet_mask_q\[[0-3]\]\$_\w+/D$}
}
set header_check {
  {^u_ingress\.g_skid\[[01]\]\.entry_q\[168\]\$_\w+/D$}
  {^u_ingress\.decode_q\[168\]\$_\w+/D$}
  {^u_ingress\.(error_q|ready_q)\$_\w+/D$}
}
set mask_bits [lmap bit {0 1 2 3} {string cat "u_ingress.edge_data\[$bit\]"}]
foreach bit {0 1 2 3} {
  set register [lindex $mask_bits $bit]
  set compare {}
  foreach load [loads_fed_only_by $register QN $mask_bits] {
    if {$load in [loads_reaching $register QN $header_check 0]} {
      lappend compare $load
    }
  }
  set loads [concat [loads_reaching $register QN $mask_fields] $compare]
  if {[llength $loads] != 3} {
    error "eco: mask bit $bit has [llength $loads] loads, where the zero compare and two multiplexers make 3"
  }
  set mask_loads($bit) $loads
}

# All loads are found before any is moved, since a moved pin changes what
# feeds the compare
foreach bit {0 1 2 3} {
  set groups {}
  foreach load $mask_loads($bit) {
    lassign $load iterm parity
    dict lappend groups [list [[$iterm getNet] getName] $parity] $iterm
  }
  set index 0
  dict for {key pins} $groups {
    lassign $key net_name parity
    set net [[ord::get_db_block] findNet $net_name]
    if {$parity} {
      if {![info exists enable_east($bit)]} {
        set enable_east($bit) [spare_gate enable_east_$bit inv [list A $enable_far($bit)] -near $pins]
      }
      spare_gate mask_${bit}_$index and2 [list A $net B $enable_east($bit)] -loads $pins -near $pins
    } else {
      spare_gate mask_${bit}_$index or2 [list A $net B $enable_far($bit)] -loads $pins -near $pins
    }
    incr index
  }
}
