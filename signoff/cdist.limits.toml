# Baku-CDIST, the configuration distributor: the specification's targets
kind = "block"
kit = "asap7"

# planned size about 50,000 instances, set here at twice that because
# synthesis settings alone move the count by half
cells = 100000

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

# die outline, fixed at RTL freeze: a 2:1 rectangle of 160.92 x 80.46 um,
# sized from the first synthesis at 56 % starting utilization
[[goal]]
figure = "die_area_um2"
min = 12947
max = 12948
