# Scan stitching, then the placement regions of flow/port_regions.tcl let go:
# the compact derivative's copy of flow/port_regions_end.tcl, which adds the
# spare cells of its own grid

source [file join [file dirname [info script]] .. scan_stitch.tcl]

# The regions have done their work once global placement is over: later steps
# only legalize locally, and the buffers that repair and the clock tree add
# join no group, so they would be pushed out of every region.
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  if {[regexp {^(port|body)_} [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[regexp {^(port|body)_} [$region getName]]} {
    odb::dbRegion_destroy $region
    incr released
  }
}
puts "port_regions: $released placement regions released"

# Timing-driven global placement can take out the buffer behind an input port
# (here rst_apb_n lost its own and met its reset flops directly, and most APB
# inputs met an inverter). Every input without a buffer gets one again.
buffer_ports -inputs

# Spare cells, once the logic has its places
source [file join [file dirname [info script]] spares.tcl]
