# Hand-off timing view of the finished layout at one corner, and at the slow
# corner also the abstract. A session holds one corner only: with several
# loaded, the fast view took the slow clock-to-output.
# Reads CDIST_ODB, CDIST_LIBS, CDIST_SPEF, CDIST_SDC, CDIST_CORNER, CDIST_OUT.
foreach library $::env(CDIST_LIBS) {
  read_liberty $library
}
read_db $::env(CDIST_ODB)
set corner $::env(CDIST_CORNER)
set out $::env(CDIST_OUT)
file mkdir $out

# Parasitics of the hand-off, extracted as the sign-off extracts them; ASAP7
# has one set of RC rules, so one file serves all three corners.
read_spef $::env(CDIST_SPEF)

# Constraints of the model
# The model leaves scan_en free, as the layout flow does, so that the enable
# keeps its own setup and hold arcs for shift at the top.
set ::env(CDIST_FLOW) 1
set ::clock_tree_built 1
read_sdc $::env(CDIST_SDC)
set_propagated_clock [all_clocks]
# Both resets reach only the reset synchronizers, which retime their release.
# They get no arcs: the model would turn the synchronizers' recovery checks
# into setup arcs, which the top would then time as data.
set_false_path -from [get_ports {rst_core_n rst_apb_n}]

write_timing_model -library_name cdist_$corner $out/cdist_$corner.lib

# Abstract
# The clock ports are marked as clocks, which the database leaves as signals.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  foreach name {clk_core clk_apb} {
    [$block findBTerm $name] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $out/cdist.lef
}
