# Parasitics of the finished layout as the sign-off extracts them: reads
# CDIST_LEFS, CDIST_DEF, CDIST_OUT
foreach lef $::env(CDIST_LEFS) {
  read_lef $lef
}
read_def $::env(CDIST_DEF)

# Cut resistances in ohms, which the kit's LEF leaves at 0
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(CDIST_OUT)
