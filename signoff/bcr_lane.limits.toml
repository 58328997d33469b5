# Lane partition of Pianola-BCR: the specification's limits for one hardened lane partition.
kind = "block"
kit = "asap7"
cells = 52000                    # ceiling: twice the planned 26,000 cells of one partition

[limits]
ir_drop_pct = 1.5                # this level's share of the 3% static drop on each rail

[routing]
top_layer = "M5"                 # partitions route on M1-M5

[timing]
max_delay_ns = 0.7               # each Gray pointer bit reaches its first synchronizer flop within 700 ps

# Functional mode: 1.125 GHz core clock; lane clock at its fastest, +100 ppm
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["lane_clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

# Scan shift mode: every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Outline at RTL freeze: 50.112 x 178.200 um, the partition at 56% utilization
[[goal]]
figure = "die_area_um2"
max = 8940
