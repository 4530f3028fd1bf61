# Sign-off configuration of the compact derivative: revision 1.4 of cdist at
# SKID_DEPTH 4, built on every layer at 1.1 GHz on an outline of its own
include = ["signoff/cdist_compact.limits.toml", "signoff/cdist_common.toml"]
design = "eco/design_compact.json"

# The reference is the derivative's own synthesis: revision 1.4's RTL with the
# compact patch (SKID_DEPTH 4), synthesized with the 1.1 GHz constraints
[files]
synth = "build/cdist_compact/synth/cdist.v"
def = "build/cdist_compact/final/cdist.def"
gds = "build/cdist_compact/final/cdist.gds"

# Longest bound on a crossing or an asynchronous input: one functional core period
[timing]
max_delay_ns = 0.909

[[mode]]
name = "func"
sdc = ["constraints/cdist_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdist_shift.sdc"]

# Targets of the 1.1 GHz grade's metal revisions: setup at SS at least the
# grade's guard band (20 ps, from the extraction spread, flat timing and the
# macros' typical-only view) and hold at FF at least 10 ps, which the block
# owes its top. The closure aims at about 27 ps of setup, so that a later
# metal change has room.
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
