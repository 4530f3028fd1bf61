# Placed design held to the flow's gates: constraints, macros and supplies
# (CDIST_ODB, CDIST_SDC, CDIST_LIBS); fails on the first kind of fault it finds
foreach library $::env(CDIST_LIBS) {
  read_liberty $library
}
read_db $::env(CDIST_ODB)
set faults {}

# a constraint that matches nothing
tee -variable sdc_log [list read_sdc $::env(CDIST_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend faults "constraints: $line"
  }
}

# unconstrained endpoints, unclocked registers, loops, outputs without delay
tee -variable setup_log {check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend faults "check_setup: $line"
  }
}

# inputs without delay: only the two asynchronous resets, which the
# constraints bound by a maximum delay instead
set asynchronous_inputs {rst_core_n rst_apb_n}
tee -variable input_log {check_setup -verbose -no_input_delay}
foreach line [split $input_log "\n"] {
  set word [string trim $line]
  if {$word eq "" || [lsearch -exact $asynchronous_inputs $word] >= 0 || [regexp {input ports missing set_input_delay} $word]} {
    continue
  }
  lappend faults "check_setup: $line"
}

# macros inside the core, on the manufacturing grid, placed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}
if {[llength $boxes] != 16} {
  lappend faults "expected 8 macros, found [expr {[llength $boxes] / 2}]"
}

# every supply pin on its net, and each net in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "grid $net: $message"
  }
}

# legal placement
if {[catch {check_placement} message]} {
  lappend faults "placement: $message"
}

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 40] {
    puts "FAULT $fault"
  }
  puts "check_place: [llength $faults] faults"
  exit 1
}
puts "check_place: constraints, macros, supplies and placement clean"
