# Sign-off configuration of cdist at 1.25 GHz, the faster grade: the 1.1 GHz
# grade's configuration with its own limits, design description, constraints
# and build folder
include = ["signoff/cdist_1250.limits.toml", "signoff/cdist_common.toml"]
design = "design_1250.json"

[files]
synth = "build/cdist_1250/synth/cdist.v"
def = "build/cdist_1250/final/cdist.def"
gds = "build/cdist_1250/final/cdist.gds"

# Longest bound on a crossing or an asynchronous input: one functional core period
[timing]
max_delay_ns = 0.800

[[mode]]
name = "func"
sdc = ["constraints/cdist_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdist_1250_shift.sdc"]
