# M8 and M9 carry no resistance in the platform's setup, which stops the final
# report's drop analysis; they take the extraction rules' sheet resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Threshold voltage by slack, for a grade that names the script: low-threshold
# cells go back to a higher threshold wherever the routed paths allow, before
# the final database, netlist and GDS are written.
if {[info exists ::env(CDIST_VT_BY_SLACK)] && $::env(CDIST_VT_BY_SLACK) ne ""} {
  source $::env(CDIST_VT_BY_SLACK)
}
