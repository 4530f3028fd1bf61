# Sign-off configuration of revision 1.4 of cdist at 1.1 GHz built on every
# layer from its RTL, as the 1.25 GHz grade builds it, so that a mend of the
# revision's RTL needs no spare cells
include = ["signoff/cdist.limits.toml", "signoff/cdist_common.toml"]
design = "eco/design_rev14.json"

# The reference is revision 1.4's RTL, synthesized with the grade's constraints
[files]
synth = "build/cdist_rev14/synth/cdist.v"
def = "build/cdist_rev14/final/cdist.def"
gds = "build/cdist_rev14/final/cdist.gds"

# Every cell is placed and routed again, but the top sees the same block from
# outside: the die, the pins and their order, and the power straps on M8 and M9
# stand as in release 1.2's layout of the grade, so neither the interposer nor
# the top's power grid changes
[frozen]
start = "build/cdist/final/cdist.def"
keep = ["outline", "pins", "pin_order", "ports"]
layers = ["M8", "M9", "V8"]
reason = "a respin on every layer of a released block: the die, the pins, their order and the top power straps stay those of release 1.2 at 1.1 GHz, which the interposer and the top's grid are built against; cells, the clock tree and signal routing change"

# Longest bound on a crossing or an asynchronous input: one functional core period
[timing]
max_delay_ns = 0.909

[[mode]]
name = "func"
sdc = ["constraints/cdist_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdist_shift.sdc"]

# Targets of the grade's revisions: setup at SS at least the grade's guard band
# (20 ps, from the extraction spread, flat timing and the macros' typical-only
# view) and hold at FF at least 10 ps, which the block owes its top
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

# Readback merges at one beat a cycle, command boundaries included: every
# output cycle of a stream of queued one-frame readbacks whose frames wait in
# the rings, from its first beat to its last, counts
[[goal]]
figure = "bench_readback_stream_cycles_per_beat"
max = 1.0
