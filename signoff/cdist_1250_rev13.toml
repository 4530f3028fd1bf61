# Sign-off configuration of revision 1.3 of cdist at 1.25 GHz built on every
# layer from its patched RTL, as a later all-layer revision would be: a
# reference for the metal-only change, not released
include = ["signoff/cdist_1250.limits.toml", "signoff/cdist_common.toml"]
design = "eco/design_1250.json"

[files]
synth = "build/cdist_1250_rev13/synth/cdist.v"
def = "build/cdist_1250_rev13/final/cdist.def"
gds = "build/cdist_1250_rev13/final/cdist.gds"

# Longest bound on a crossing or an asynchronous input: one functional core period
[timing]
max_delay_ns = 0.800

[[mode]]
name = "func"
sdc = ["constraints/cdist_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdist_1250_shift.sdc"]

# DIE_ENABLE, read back on the APB side
[[crossing]]
scheme = "qualified"
from = ["u_regs.die_enable"]
reason = "DIE_ENABLE, written only by APB, so it stands still while any transfer is under way; taken in clk_apb with the response on the synchronized acknowledge"
