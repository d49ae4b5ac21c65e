# augite-CFR limits, from the specification's targets

kind = "block"
kit = "asap7"

# ceiling: twice the 85,000-cell estimate, since synthesis settings alone move the count by half
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro powers as the specification assumes them
[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.5
fakeram7_256x32 = 0.8
fakeram7_128x64 = 0.8
fakeregfile_128x64 = 0.8
fakeregfile_64x64 = 0.8

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.021]

# mapper, west edge
[[timing.port]]
name = ["map_*"]
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

# cyclic-prefix inserter, east edge, beyond a top-level bus
[[timing.port]]
name = ["cp_*"]
modes = ["func"]
output_ns = [0.0, 0.32]
load_ff = 10.0

# register ring, south edge
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# tester in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput and latency of a lane, worst case over the testbench's runs
[[goal]]
figure = "bench_max_symbol_cycles"
max = 25200

[[goal]]
figure = "bench_max_pass_gap_cycles"
max = 1100

[[goal]]
figure = "bench_max_latency_cycles"
max = 24000

# outline fixed at RTL freeze: 1.3 to 1 from 62% of the synthesized cell and memory area
[[goal]]
figure = "die_width_um"
min = 264.70
max = 264.72

[[goal]]
figure = "die_height_um"
min = 204.11
max = 204.13

[[goal]]
figure = "die_area_um2"
min = 54030.0
max = 54034.0
