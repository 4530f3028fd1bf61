# Sign-off configuration of revision 1.3 of cdist at 1.25 GHz, a metal-only
# ECO of the released layout of the faster grade
include = ["signoff/cdist_1250.limits.toml", "signoff/cdist_common.toml"]
design = "eco/design_1250.json"

# base: the released base's results folder; eco_dir and patch: where make eco put
# the changed layout (signoff run ... -D base=... -D eco_dir=... -D patch=NAME)
[vars]
base = "build/cdist_1250/orfs/results/asap7/cdist/base"
eco_dir = "build/cdist_1250/eco"
patch = "die_enable"

# The reference is the patched RTL, synthesized with the grade's constraints
[files]
synth = "build/cdist_1250/rev13/synth/cdist.v"
def = "$eco_dir/$patch/cdist.def"
gds = "$eco_dir/$patch/cdist.gds"

# The base's final DEF stands for its database, whose schema is newer than the
# sign-off's reader takes
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement", "clock_tree", "ports"]
# the power grid above the signal layers
layers = ["M8", "M9", "V8"]
reason = "a metal-only ECO rewires spare cells that the base already holds, so every cell, pin and the outline must stay where the base has them; the logic and the netlist change with the revision"

# Longest bound on a crossing or an asynchronous input: one functional core period
[timing]
max_delay_ns = 0.800

[[mode]]
name = "func"
sdc = ["constraints/cdist_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdist_1250_shift.sdc"]

# DIE_ENABLE, read back on the APB side: the patch names each spare flip-flop's
# output net eco_enable_n_N
[[crossing]]
scheme = "qualified"
from = ["eco_enable_n_*"]
reason = "DIE_ENABLE, written only by APB, so it stands still while any transfer is under way; taken in clk_apb with the response on the synchronized acknowledge"

# Targets of a metal-only revision: no cell added, removed, moved or resized,
# setup at SS at least the grade's guard band (22 ps, from the extraction
# spread, flat timing and the macros' typical-only view) and hold at FF at
# least 10 ps, which the block owes its top
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.022

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010
