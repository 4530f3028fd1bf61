# cdist at 1.25 GHz, scan shift mode (times in ps, capacitances in fF):
# the 1.1 GHz grade's constraints with an 800 ps core period. Every port budget,
# margin and exception is the same in ns; the bounds on resets and crossings are
# one core period, so they tighten with it.
set ::cdist_core_period 800
source [file join [file dirname [info script]] cdist_shift.sdc]
