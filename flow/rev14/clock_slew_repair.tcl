# Clock tree slew at the slow corner
# The tree builder sizes its buffers for the typical corner, which left the
# clk_apb pin and a few gated branches at 66 to 88 ps at SS against the
# 60 ps that the tree is built to. We give each clock pin a buffer of its own
# beside the pin, so that the pin drives one short net, and then step up every
# tree buffer whose loads see more than the target. The target leaves room
# for the routed wire, which the placement estimate does not see.
set clock_slew_target_ps 50
set clock_slew_rounds 6
set clock_buffer_steps {
  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
}

proc clock_slew_worst_load {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# pin buffers
set block [ord::get_db_block]
foreach port {clk_core clk_apb} {
  set net [$block findNet $port]
  set terms [$net getITerms]
  if {[llength $terms] < 2} {
    continue
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  set x [expr {max([$box xMin] / 1000.0, 1.0)}]
  set y [expr {[$box yMin] / 1000.0}]
  insert_buffer -net $port -buffer_cell BUFx8_ASAP7_75t_R -location [list $x $y] \
    -buffer_name clkpin_${port} -net_name clkpin_${port}
  puts "clock_slew_repair: $port drove [llength $terms] loads, now one buffer at ($x, $y)"
}
detailed_placement
estimate_parasitics -placement

# buffer steps
for {set round 1} {$round <= $clock_slew_rounds} {incr round} {
  set stepped 0
  set left 0
  foreach net [sta::find_all_clk_nets] {
    set worst [clock_slew_worst_load $net]
    if {$worst <= $clock_slew_target_ps} {
      continue
    }
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver [get_cells -of_objects $pin]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set master [get_property $driver ref_name]
    set step [lsearch -exact $clock_buffer_steps $master]
    if {$step < 0 || $step == [llength $clock_buffer_steps] - 1} {
      puts "clock_slew_repair: [get_full_name $net] at [format %.1f $worst] ps, driver [get_full_name $driver] ($master) has no stronger step"
      incr left
      continue
    }
    replace_cell $driver [lindex $clock_buffer_steps [expr {$step + 1}]]
    incr stepped
  }
  puts "clock_slew_repair: round $round stepped up $stepped buffers, $left nets over $clock_slew_target_ps ps left as they are"
  if {$stepped == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
