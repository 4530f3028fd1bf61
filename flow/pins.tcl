# Pin order by edge, as the plan's floorplan section gives it

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set corner_margin 3.0

# every bit of a port, lowest index first
proc port_bits {name} {
  set bits {}
  foreach term [[ord::get_db_block] getBTerms] {
    set term_name [$term getName]
    if {$term_name eq $name} {
      return [list $name]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" $term_name -> index]} {
      lappend bits [list $index $term_name]
    }
  }
  if {[llength $bits] == 0} {
    error "no port named $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

proc channel_ports {channel} {
  set names {}
  foreach port {tx_valid tx_kind tx_data tx_credit link_up rx_valid rx_kind rx_data rx_credit} {
    lappend names {*}[port_bits ch${channel}_$port]
  }
  return $names
}

proc group_ports {ports} {
  set names {}
  foreach port $ports {
    lappend names {*}[port_bits $port]
  }
  return $names
}

# pins spread evenly over one stretch of an edge; from and to run west to east or north to south
proc place_stretch {names edge from to layer} {
  set die [[ord::get_db_block] getDieArea]
  set die_height [ord::dbu_to_microns [$die dy]]
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north {
        place_pin -pin_name $name -layer $layer -location [list $along $die_height] -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer $layer -location [list $along 0] -force_to_die_boundary
      }
      west {
        place_pin -pin_name $name -layer $layer -location [list 0 $along] -force_to_die_boundary
      }
    }
    incr index
  }
}

# north: die 1 on the west half, die 2 on the east half
set half [expr {$die_width / 2.0}]
place_stretch [channel_ports 1] north $corner_margin [expr {$half - 1.0}] M5
place_stretch [channel_ports 2] north [expr {$half + 1.0}] [expr {$die_width - $corner_margin}] M5

# south: die 3 on the west half, the master's network on the east half
place_stretch [channel_ports 3] south $corner_margin [expr {$half - 1.0}] M5
place_stretch [channel_ports 0] south [expr {$half + 1.0}] [expr {$die_width - $corner_margin}] M5

# west, top to bottom: ingress, clocks, resets and scan, APB, readback output
set ingress [group_ports {ing_valid ing_ready ing_data}]
set control [group_ports {clk_core clk_apb rst_core_n rst_apb_n scan_en scan_in scan_out}]
set apb [group_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}]
set readback [group_ports {rbo_valid rbo_ready rbo_last rbo_data}]
set west_count [expr {[llength $ingress] + [llength $control] + [llength $apb] + [llength $readback]}]
set west_step [expr {($die_height - 2 * $corner_margin) / double($west_count)}]

set top [expr {$die_height - $corner_margin}]
foreach group [list $ingress $control $apb $readback] {
  set bottom [expr {$top - [llength $group] * $west_step}]
  place_stretch [lreverse $group] west $bottom $top M4
  set top $bottom
}

# every port placed
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$term getName] has no pin"
  }
}
