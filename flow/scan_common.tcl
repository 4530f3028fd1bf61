# Scan helpers shared by the stitch after placement and the reorder after the clock tree

# the clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc band_order {a b} {
  set by_band [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$by_band != 0} {
    return $by_band
  }
  if {[lindex $a 1] < [lindex $b 1]} {
    return -1
  }
  return [expr {[lindex $a 1] > [lindex $b 1]}]
}

proc serpentine {entries} {
  set order {}
  foreach entry [lsort -command band_order $entries] {
    lappend order [lindex $entry 2]
  }
  return $order
}

