# Sign-off configuration of revision 1.4 of cdist at 1.25 GHz, a second
# metal-only ECO on the faster grade's layout of revision 1.3
include = ["signoff/cdist_1250.limits.toml", "signoff/cdist_common.toml"]
design = "eco/design14_1250.json"

# base: revision 1.3's layout, which make eco wrote; eco_dir and patch: where
# make eco put the changed layout (signoff run ... -D base=... -D eco_dir=... -D patch=NAME)
[vars]
base = "build/cdist_1250/eco/die_enable"
eco_dir = "build/cdist_1250/eco"
patch = "die_enable_fixes"

# The reference is revision 1.4's RTL, synthesized with the grade's constraints
[files]
synth = "build/cdist_1250/rev14/synth/cdist.v"
def = "$eco_dir/$patch/cdist.def"
gds = "$eco_dir/$patch/cdist.gds"

[frozen]
start = "$base/cdist.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement", "clock_tree", "ports"]
# the power grid above the signal layers
layers = ["M8", "M9", "V8"]
reason = "a metal-only ECO rewires spare cells that revision 1.3's layout already holds, so every cell, pin and the outline must stay where that layout has them; the logic and the netlist change with the revision"

# Longest bound on a crossing or an asynchronous input: one functional core period
[timing]
max_delay_ns = 0.800

[[mode]]
name = "func"
sdc = ["constraints/cdist_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdist_1250_shift.sdc"]

# DIE_ENABLE, read back on the APB side: revision 1.3's patch names each spare
# flip-flop's output net eco_enable_n_N. The cut-short flags are read on the
# core side with the response and cross no clock.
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
