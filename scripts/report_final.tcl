# Utilization, clock insertion delay and skew of the finished layout at one
# corner: reads CDIST_ODB, CDIST_LIBS, CDIST_SDC, CDIST_OUT
foreach library $::env(CDIST_LIBS) {
  read_liberty $library
}
read_db $::env(CDIST_ODB)
set ::clock_tree_built 1
read_sdc $::env(CDIST_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set out $::env(CDIST_OUT)
file mkdir $out
report_design_area > $out/final_report.txt
report_clock_skew >> $out/final_report.txt
report_clock_latency >> $out/final_report.txt
report_worst_slack -max >> $out/final_report.txt
report_worst_slack -min >> $out/final_report.txt
