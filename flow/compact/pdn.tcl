# Power grid of the compact derivative: M1/M2 rails, M5/M6 straps, M9 straps
# that are the supply pins. As released (flow/pdn.tcl) but for the M9 straps,
# pitched again for the derivative's core.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M9: a VDD and a VSS strap every 10.8 um as released. The released offset of
# 2.0 um left 1.84 um at the east end of this 149.04 um core; 1.92 um at both
# ends centres the fourteen pairs.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 1.92
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run horizontally, so they never cross and no via can join
# them. M6 is joined straight to the vertical M9 straps by a via stack at each
# crossing, which leaves only small M7 and M8 pads and every other M7 track to
# signals. M8 carries no straps: with straps there the grid builds no stack
# across them. Two cut columns keep each M7 pad under the deck's 0.64 um width,
# and the cut pitch keeps V6 at its 45 nm spacing.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2

# Macros join through three pairs of M5 straps over their M4 rails. The straps
# keep 1.5 um clear of both vertical edges, so that the M4 pin stubs on the pin
# edge (west, or east when mirrored) stay open to the router.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 2.5 -number_of_straps 3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
