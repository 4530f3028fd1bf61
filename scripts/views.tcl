# Hand-off timing view and parasitics of the finished layout at one corner.
# A session holds one corner only: with several loaded, the fast view took the
# slow clock-to-output. Reads CDIST_ODB, CDIST_LIBS, CDIST_SDC, CDIST_CORNER, CDIST_OUT.
foreach library $::env(CDIST_LIBS) {
  read_liberty $library
}
read_db $::env(CDIST_ODB)
set ::clock_tree_built 1
read_sdc $::env(CDIST_SDC)
set_propagated_clock [all_clocks]

set corner $::env(CDIST_CORNER)
set out $::env(CDIST_OUT)
file mkdir $out
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_timing_model -library_name cdist_$corner $out/cdist_$corner.lib

# ASAP7 has one set of RC rules, so the parasitics and the abstract come once
if {$corner eq "SS"} {
  write_spef $out/cdist.spef
  write_abstract_lef -bloat_occupied_layers $out/cdist.lef
}
