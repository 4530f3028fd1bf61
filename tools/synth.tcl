# Synthesis of cdist on the restricted ASAP7 libraries, slow corner (gatesyn)
# argv: output folder, restricted library folder, SDC file, file list (one source a line)
lassign $argv out_dir lib_dir sdc_file file_list

set_thread_count 8

# restricted standard cells at SS, then the macro's own view
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
  foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_*.lib]] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef -library $lib_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeregfile_128x64.lef

# flip-flops without a scan twin, scan cells (swapped in after the floorplan), inferred clock gates
# SLVT is held to a quarter of the cells, so synthesis maps to RVT and LVT only
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* SDF* ICG* *_ASAP7_75t_SL}

set sources {}
set channel [open $file_list r]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} {
    lappend sources [string trim $line]
  }
}
close $channel
# registers keep their names, for the sign-off's register-by-register checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port

read_rtl -top cdist {*}$sources
link_design cdist
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/cdist.v
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_results > $out_dir/results.rpt
