# Utilization, clock insertion delay and skew of the finished layout at one
# corner: reads CDIST_ODB, CDIST_LIBS, CDIST_SDC, CDIST_CORNER, CDIST_OUT
foreach library $::env(CDIST_LIBS) {
  read_liberty $library
}
read_db $::env(CDIST_ODB)
set corner $::env(CDIST_CORNER)
set out $::env(CDIST_OUT)
file mkdir $out

# Parasitics
# Same cut resistances (ohms) as the hand-off extraction. The timer sees the
# extracted wires only through a SPEF that it reads back.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/report_$corner.spef
read_spef $out/report_$corner.spef

set ::clock_tree_built 1
read_sdc $::env(CDIST_SDC)
set_propagated_clock [all_clocks]

# Insertion delay without the on-chip variation derates
unset_timing_derate
set report [open $out/final_report_$corner.txt w]
puts $report "corner $corner"
if {$corner eq "SS"} {
  tee -variable area {report_design_area}
  puts $report [string trim $area]
}
puts $report [format "%-9s %-7s %6s %8s %8s %8s %8s" clock sinks count min_ps mean_ps max_ps skew_ps]
foreach clock {clk_core clk_apb} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string match "*u_macro/*" [get_full_name $pin]]} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  foreach {kind values} [list flops $flops macros $macros] {
    if {[llength $values] == 0} {
      continue
    }
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-9s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $clock $kind [llength $values] $low $mean $high [expr {$high - $low}]]
  }
}
close $report
