# Baku-CDIST at 1.25 GHz: the faster grade of the configuration distributor.
# Every target is the 1.1 GHz design's but the core clock's period.
kind = "block"
kit = "asap7"

# planned size 27,134 synthesized cells at SKID_DEPTH 8 (the 1.1 GHz design),
# set here at about twice that because synthesis settings alone move the
# count by half
cells = 56000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

# static IR drop is judged with each reorder-store macro at 4 mW
[power]
macro_mw.fakeregfile_128x64 = 4.0

# functional mode: the core clock at 1.25 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.800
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

# front end: ingress stream and readback output, the same budget in ns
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

# the four channel interfaces, both directions, the same budget in ns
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

# throughput and latency in cycles, as at 1.1 GHz, from the sustained
# workload's FIGURE lines
[[goal]]
figure = "bench_write_cycles_per_frame"
max = 16

[[goal]]
figure = "bench_readback_cycles_per_frame"
max = 16

[[goal]]
figure = "bench_ingress_to_flit_cycles"
max = 6

# the same die as the 1.1 GHz design: 160.92 x 80.46 um
[[goal]]
figure = "die_area_um2"
min = 12947
max = 12948
