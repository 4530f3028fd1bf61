# A hand-off SDC read back with the hand-off netlist and one corner's Liberty
# (CDIST_NETLIST, CDIST_LIBS, CDIST_CORNER, CDIST_SDC), in the timer that the
# sign-off runs, which links a netlist only over the LEFs (CDIST_LEFS).
#
# With CDIST_SPEF, the hand-off SPEF, it fails on every fault found in the
# constraints and on a worst slack other than the header states. With
# CDIST_SIGNOFF (the sign-off's folder) and CDIST_DEF it times instead on the
# sign-off's own parasitics of CDIST_CORNER and fails when the worst setup or
# hold differs from the sign-off's by more than the bound below. CDIST_CORNERS
# lists every corner that the caller compares.
set sdc $::env(CDIST_SDC)
set corner $::env(CDIST_CORNER)
set faults {}

proc fail {message} {
  puts "check_sdc: $message"
  exit 1
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set text [read_text $sdc]
if {![regexp {Worst slack at (\S+): setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps} $text -> written_corner setup hold]} {
  set written_corner ""
}

# Sign-off of the same layout
set comparing [info exists ::env(CDIST_SIGNOFF)]
if {$comparing} {
  set signoff $::env(CDIST_SIGNOFF)
  set record [file join $signoff report.json]
  set spef [file join $signoff parasitics $corner.spef]
  if {![regexp {, mode (\S+)} $text -> mode]} {
    fail "the header of $sdc names no mode"
  }
  if {$written_corner eq ""} {
    fail "the header of $sdc states no worst slack, so no corner it was written at"
  }

  # The views follow the sign-off run, so its record must be there.
  set digest [lindex [exec sha256sum $::env(CDIST_DEF)] 0]
  if {![file readable $record]} {
    fail "no sign-off record $record to compare with at $corner"
  }
  set json [read_text $record]
  if {![regexp "\"\[^\"\]*[file tail $::env(CDIST_DEF)]\": \"$digest\"" $json]} {
    fail "$record signed off another layout than $::env(CDIST_DEF), so nothing can be compared at $corner"
  }

  # Every corner that the sign-off times this mode at must be compared
  set timed {}
  foreach {key side timed_corner} [regexp -all -inline "\"(setup|hold)_slack_${mode}_(\[A-Za-z0-9\]+)_ns\"" $json] {
    if {[lsearch -exact $timed $timed_corner] < 0} {
      lappend timed $timed_corner
    }
  }
  foreach timed_corner $timed {
    if {[lsearch -exact $::env(CDIST_CORNERS) $timed_corner] < 0} {
      lappend faults "corners: the sign-off times mode $mode at $timed_corner, which the read-back leaves out"
    }
  }
  foreach side {setup hold} {
    if {![regexp "\"${side}_slack_${mode}_${corner}_ns\": (\[-0-9.eE+\]+)" $json -> value]} {
      fail "$record has no $side slack of mode $mode at $corner"
    }
    set signoff_slack($side) [expr {$value * 1000}]
  }
  set effective [file join $signoff timing $mode $corner effective.sdc]
  foreach path [list $spef $effective] {
    if {![file readable $path]} {
      fail "the sign-off of this layout has no $path"
    }
  }
} elseif {[info exists ::env(CDIST_SPEF)]} {
  set spef $::env(CDIST_SPEF)
} else {
  fail "give CDIST_SPEF, or CDIST_SIGNOFF and CDIST_DEF"
}

# Design
foreach lef $::env(CDIST_LEFS) {
  read_lef $lef
}
foreach library $::env(CDIST_LIBS) {
  read_liberty $library
}
read_verilog $::env(CDIST_NETLIST)
link_design cdist
read_spef $spef

# standalone: no other file sourced
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*source\s} $line] || [string match "*/opt/signoff*" $line]} {
    lappend faults "standalone: line $number: $line"
  }
}

# a Tcl error, or a constraint that matches nothing
if {[catch {tee -variable sdc_log [list read_sdc $sdc]} message]} {
  lappend faults "constraints: $message"
}
if {[info exists sdc_log]} {
  foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
      lappend faults "constraints: $line"
    }
  }
}

proc report_faults {faults sdc} {
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 40] {
      puts "FAULT $fault"
    }
    puts "check_sdc: [llength $faults] faults in $sdc"
    exit 1
  }
}

proc worst_slack {side} {
  tee -variable report [list report_worst_slack -$side -digits 3]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $report -> value]} {
    fail "no worst $side slack in '[string trim $report]'"
  }
  return $value
}

# Register clock pins that the port delays count from, by clock
proc reference_pins {text} {
  set pins [dict create]
  foreach {line clock pin} [regexp -all -inline -line -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    if {![dict exists $pins $clock] || [lsearch -exact [dict get $pins $clock] $pin] < 0} {
      dict lappend pins $clock $pin
    }
  }
  return $pins
}

# Early and late arrival of the clock's rising edge at a pin
proc clock_arrival {pin clock} {
  tee -quiet -variable report [list report_arrival [get_pins $pin] -digits 3]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
    fail "no arrival of $clock at $pin in '[string trim $report]'"
  }
  return [list $early $late]
}

# Against the sign-off: the difference and its bound
if {$comparing} {
  report_faults $faults $sdc
  set handoff_pins [reference_pins $text]
  set signoff_pins [reference_pins [read_text $effective]]

  # widest gap between the two files' reference registers, early for hold
  # and late for setup, as the port delays take their arrivals
  array set gap {hold 0.0 setup 0.0}
  array set widest {hold "" setup ""}
  foreach clock [lsort -unique [concat [dict keys $handoff_pins] [dict keys $signoff_pins]]] {
    if {![dict exists $handoff_pins $clock] || ![dict exists $signoff_pins $clock]} {
      lappend faults "reference: only one of $sdc and $effective counts port delays of $clock from a register"
      continue
    }
    foreach ours [dict get $handoff_pins $clock] {
      foreach theirs [dict get $signoff_pins $clock] {
        foreach side {hold setup} ours_arrival [clock_arrival $ours $clock] theirs_arrival [clock_arrival $theirs $clock] {
          set apart [expr {abs($ours_arrival - $theirs_arrival)}]
          if {$apart >= $gap($side)} {
            set gap($side) $apart
            set widest($side) "$ours and $theirs"
          }
        }
      }
    }
  }

  # At the corner that the SDC was written at, both name the same registers
  # and the readings agree to the header's rounding. At another corner the
  # sign-off takes the registers nearest the mean arrival there, while the
  # hand-off SDC keeps its own, so a port path moves by the gap between the
  # two registers' arrivals. That gap widens the bound. We hold it within
  # 2 ps, a quarter of the 8 ps hold uncertainty, so that a top that times the
  # block at that corner stays well inside the margin the constraints keep.
  foreach side {setup hold} check {max min} {
    if {$corner eq $written_corner} {
      set bound 0.011
      set basis "as written"
    } else {
      set bound [expr {$gap($side) + 0.011}]
      set basis [format "%.3f ps between %s" $gap($side) $widest($side)]
      if {$widest($side) eq ""} {
        set basis "no reference registers to set side by side"
      }
      if {$gap($side) > 2.0} {
        lappend faults [format "reference: %s are %.3f ps apart for %s at %s, over 2 ps" \
          $widest($side) $gap($side) $side $corner]
      }
    }
    set ours [worst_slack $check]
    set difference [expr {$ours - $signoff_slack($side)}]
    puts [format "check_sdc: mode %s at %s on %s, %s hand-off %.3f ps, sign-off %.3f ps, difference %+.3f ps, bound %.3f ps (%s)" \
      $mode $corner $spef $side $ours $signoff_slack($side) $difference $bound $basis]
    if {abs($difference) > $bound} {
      lappend faults [format "bound: %s at %s differs from the sign-off by %+.3f ps, beyond %.3f ps" \
        $side $corner $difference $bound]
    }
  }
  report_faults $faults $sdc
  exit 0
}

# inputs that drive nothing, which no constraint can reach
set unread {}
foreach port [get_ports -filter "direction == input"] {
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]]] == 0} {
    lappend unread [get_full_name $port]
  }
}

# check_setup's findings as {warning names}, less the names that are allowed
proc setup_faults {options allowed} {
  tee -variable log [list check_setup -verbose {*}$options]
  set found {}
  set warning ""
  foreach line [concat [split $log "\n"] Warning:] {
    set word [string trim $line]
    if {[string match "Warning:*" $word]} {
      if {$warning ne "" && ([llength $names] > 0 || $listed == 0)} {
        lappend found "$warning [llength $names] not allowed: [lrange $names 0 4]"
      }
      set warning $word
      set names {}
      set listed 0
    } elseif {$word ne ""} {
      incr listed
      if {[lsearch -exact $allowed $word] < 0} {
        lappend names $word
      }
    }
  }
  return $found
}

# unconstrained endpoints other than those inputs; outputs without delay,
# unclocked registers, loops; inputs without delay other than the two
# asynchronous resets, which a maximum delay bounds instead
set asynchronous_inputs {rst_core_n rst_apb_n}
foreach {options allowed} [list \
    -unconstrained_endpoints $unread \
    {-no_output_delay -multiple_clock -no_clock -loops -generated_clocks} {} \
    -no_input_delay $asynchronous_inputs] {
  foreach fault [setup_faults $options $allowed] {
    lappend faults "check_setup: $fault"
  }
}
foreach reset $asynchronous_inputs {
  tee -variable reset_log [list report_checks -from [get_ports $reset]]
  if {![regexp {max_delay} $reset_log]} {
    lappend faults "reset: $reset has no maximum delay"
  }
}

# the worst slack that the header states, to the hundredth of a ps; this timer
# counts the port delays from their reference registers as the sign-off does
if {$written_corner eq ""} {
  lappend faults "slack: the header states no worst slack"
} elseif {$written_corner ne $corner} {
  lappend faults "slack: the header states the worst slack at $written_corner, the libraries are of $corner"
} else {
  foreach side {max min} stated [list $setup $hold] {
    tee -variable report [list report_worst_slack -$side -digits 2]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $report -> value] || abs($value - $stated) > 0.011} {
      lappend faults "slack: $side [string trim $report], the header states $stated"
    }
  }
}

report_faults $faults $sdc
puts "check_sdc: $sdc reads back clean, [llength $unread] unread inputs, slack as stated (setup $setup ps, hold $hold ps at $corner)"
