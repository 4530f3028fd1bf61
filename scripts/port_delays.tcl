# Port delays timed as the sign-off times them

# early and late arrival of a clock's rising edge at a register clock pin
proc reference_arrival {clock pin} {
  tee -quiet -variable report [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $report -> early late]} {
    error "no rising $clock arrival at $pin: [string trim $report]"
  }
  return [list $early $late]
}

# The sign-off's timer counts a delay with a -reference_pin from the register's
# arrival on the launch side (late for setup, early for hold) with no
# reconvergence credit, where the router's takes an output's reference as a
# capture clock. So every such delay is stated again from the clock edge, with
# that arrival added in. text: constraints as write_sdc gives them; pins: clock
# to a register clock pin that replaces the one the text names. Returns clock to
# {pin early late}.
proc restate_port_delays {text {pins {}}} {
  set arrivals {}
  set cleared {}
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay .*-reference_pin} $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
            $line -> direction value options pin port]
        || ![regexp -- {-clock \[get_clocks \{(\S+)\}\]} $options -> clock]
        || [regexp -- {-clock_fall|-source_latency|-network_latency} $options]} {
      error "port delay not understood: $line"
    }
    if {[dict exists $pins $clock]} {
      set pin [dict get $pins $clock]
    }
    if {![dict exists $arrivals $clock]} {
      dict set arrivals $clock [list $pin {*}[reference_arrival $clock $pin]]
    }
    lassign [dict get $arrivals $clock] -> early late
    set edges [regexp -all -inline -- {-(?:rise|fall)\M} $options]
    set sides [regexp -all -inline -- {-(?:min|max)\M} $options]
    if {$sides eq ""} {
      set sides {-min -max}
    }

    if {![dict exists $cleared $direction,$clock,$port]} {
      unset_${direction}_delay -clock $clock [get_ports $port]
      dict set cleared $direction,$clock,$port 1
    }
    foreach side $sides {
      set arrival [expr {$side eq "-max" ? $late : $early}]
      set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      set_${direction}_delay -clock $clock $side {*}$edges -add_delay $delay [get_ports $port]
    }
  }
  return $arrivals
}
