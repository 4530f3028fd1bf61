# Layout picture from a DEF: CDIST_DEF, CDIST_LEFS, CDIST_PNG
foreach lef $::env(CDIST_LEFS) {
  read_lef $lef
}
read_def $::env(CDIST_DEF)

# The supply straps would hide the cells, so the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width 1400 $::env(CDIST_PNG)
