# A hand-off SDC read back with the hand-off netlist, Liberty and SPEF alone
# (CDIST_NETLIST, CDIST_LIBS, CDIST_SPEF, CDIST_SDC), in the timer that the
# sign-off runs, which links a netlist only over the LEFs (CDIST_LEFS); fails on
# every fault found.
foreach lef $::env(CDIST_LEFS) {
  read_lef $lef
}
# With CDIST_SIGNOFF (the sign-off's folder) and CDIST_DEF it also states the
# difference from the sign-off of that layout.
foreach library $::env(CDIST_LIBS) {
  read_liberty $library
}
read_verilog $::env(CDIST_NETLIST)
link_design cdist
read_spef $::env(CDIST_SPEF)
set sdc $::env(CDIST_SDC)
set faults {}

# standalone: no other file sourced
set file [open $sdc]
set text [read $file]
close $file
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
if {![regexp {Worst slack at (\S+): setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps} $text -> corner setup hold]} {
  lappend faults "slack: the header states no worst slack"
} else {
  foreach side {max min} stated [list $setup $hold] {
    tee -variable report [list report_worst_slack -$side -digits 2]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $report -> value] || abs($value - $stated) > 0.011} {
      lappend faults "slack: $side [string trim $report], the header states $stated"
    }
  }
}

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 40] {
    puts "FAULT $fault"
  }
  puts "check_sdc: [llength $faults] faults in $sdc"
  exit 1
}
puts "check_sdc: $sdc reads back clean, [llength $unread] unread inputs, slack as stated (setup $setup ps, hold $hold ps at $corner)"

# Against the sign-off of the same layout
if {[info exists ::env(CDIST_SIGNOFF)]} {
  set record [file join $::env(CDIST_SIGNOFF) report.json]
  if {![regexp {, mode (\S+)} $text -> mode]} {
    puts "check_sdc: the header names no mode"
    exit 1
  }
  set digest [lindex [exec sha256sum $::env(CDIST_DEF)] 0]
  if {![file readable $record]} {
    puts "check_sdc: no sign-off record $record, so no difference is stated"
  } else {
    set file [open $record]
    set json [read $file]
    close $file
    if {![regexp "\"\[^\"\]*[file tail $::env(CDIST_DEF)]\": \"$digest\"" $json]} {
      puts "check_sdc: $record signed off another layout, so no difference is stated"
    } elseif {![regexp "\"setup_slack_${mode}_${corner}_ns\": (\[-0-9.e\]+)," $json -> signoff_setup]
              || ![regexp "\"hold_slack_${mode}_${corner}_ns\": (\[-0-9.e\]+)," $json -> signoff_hold]} {
      puts "check_sdc: $record has no setup or hold slack of mode $mode at $corner"
      exit 1
    } else {
      set signoff_setup [expr {$signoff_setup * 1000}]
      set signoff_hold [expr {$signoff_hold * 1000}]
      puts [format "check_sdc: mode %s at %s, hand-off setup %.2f ps and hold %.2f ps, sign-off %.2f and %.2f ps, difference %+.2f and %+.2f ps" \
        $mode $corner $setup $hold $signoff_setup $signoff_hold [expr {$setup - $signoff_setup}] [expr {$hold - $signoff_hold}]]
    }
  }
}
