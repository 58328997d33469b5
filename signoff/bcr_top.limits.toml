# Top level of Pianola-BCR: the specification's limits for the top with its four lane partitions.
kind = "block"
kit = "asap7"
cells = 30000                    # ceiling: twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5                # this level's share of the 3% static drop on each rail

[routing]
top_layer = "M7"                 # the top routes on M1-M7

[power]
macro_mw = { fakeregfile_128x64 = 6.0 }   # each look-ahead buffer SRAM

# Functional mode: 1.125 GHz core clock, lane clocks at their fastest (+100 ppm), 200 MHz APB clock
[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["lane_clk*"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

# Scan shift mode: every clock at 100 MHz
[[timing.clock]]
name = ["apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets, functional mode
[[timing.port]]
name = ["lane_word*"]
modes = ["func"]
input_ns = [0.040, 0.355]

[[timing.port]]
name = ["fec_*"]
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Port budgets, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained throughput: every core cycle of a burst delivers one word's symbols on each of the four lanes
[[goal]]
figure = "full_rate"
value = "bench_symbols_per_cycle / (4 * bench_symbols_per_word)"
min = 1.0

# Outline at RTL freeze: 249.264 x 226.530 um, from four partitions at 56% utilization with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 56500

# The outline is about 1.1 times as wide as tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.05
max = 1.15
