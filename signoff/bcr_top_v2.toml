# Release 2.0: the top with clock gating and SRAM ports clocked only for words, laid out again in release 1.3's outline, with spare cells
include = "signoff/bcr_top.base.toml"
design = "design.json"

[vars]
lane = "build/v2/bcr_lane_spare"
lane_run = "bcr_lane_v2"
layout = "build/v2/bcr_top_spare"

[files]
synth = "build/v2/synth/bcr_top/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Pins, their order and the outline stay release 1.3's. Releases 1.1 to 1.3
# changed neither, so release 1.0's floorplan with its power grid, from its
# own sources, is the start.
[frozen]
start = "build/bcr_top/pdn.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.0 is laid out again from a new netlist in the outline and pins of release 1.3's top, which are release 1.0's"

# 10% below release 1.3's 180.66 mW over the whole workload run
[[goal]]
figure = "power_mw"
max = 162.6

# The FEC output registers are clocked ahead of the rest of core_clk for
# the chip's pin timing: the architecture caps their insertion at 280 ps
# for the 445 ps output delay, and the tree builder, asked for 52 ps ahead,
# puts them about 40 ps before the mean arrival of the top's registers,
# which is near the 5% of the period that the port skew allows. Their port
# budgets still count from the mean arrival, and their output slack at SS
# is reported by the own clock check.
[[timing.offset]]
name = ["u_fec_out.*"]
reason = "FEC output registers held under the architecture's 280 ps insertion cap for the 445 ps output delay, ahead of the gated tree's mean arrival"
