# Baku-CDIST compact: the die-cost derivative of the 1.1 GHz design at
# SKID_DEPTH 4. Every target is the 1.1 GHz design's but the outline, which
# its own first synthesis fixes.
kind = "block"
kit = "asap7"

# planned size about 24,000 synthesized cells at SKID_DEPTH 4 (23,598 at its
# first synthesis, with revision 1.4's additions), set here at twice that
# because synthesis settings alone move the count by half
cells = 48000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# static IR drop is judged with each reorder-store macro at 4 mW
[power]
macro_mw.fakeregfile_128x64 = 4.0

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift mode: every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# front end: ingress stream and readback output
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rbo_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the four channel interfaces, both directions
[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput and latency, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_write_cycles_per_frame"
max = 16

[[goal]]
figure = "bench_readback_cycles_per_frame"
max = 16

[[goal]]
figure = "bench_ingress_to_flit_cycles"
max = 6

# die outline, fixed by the first synthesis at depth 4: a 2:1 rectangle of
# 151.20 x 75.60 um (11,430.72 um2), sized at 56 % starting utilization
[[goal]]
figure = "die_area_um2"
min = 11430
max = 11431
