# Sign-off configuration of cdist
include = ["signoff/cdist.limits.toml", "signoff/cdist_common.toml"]
design = "design.json"

[files]
synth = "build/cdist/synth/cdist.v"
def = "build/cdist/final/cdist.def"
gds = "build/cdist/final/cdist.gds"

# Longest bound on a crossing or an asynchronous input: one functional core period
[timing]
max_delay_ns = 0.909

[[mode]]
name = "func"
sdc = ["constraints/cdist_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdist_shift.sdc"]
