# Release 2.0: the lane partition with clock gating, laid out again in release 1.3's outline, with spare cells
include = "signoff/bcr_lane.base.toml"
design = "designs/bcr_lane.json"

[vars]
layout = "build/v2/bcr_lane_spare"

[files]
synth = "build/v2/synth/bcr_lane/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Pins, their order and the outline stay release 1.3's, so that the
# partition drops into the chip in place of release 1.2's. Releases 1.1 to
# 1.3 changed neither, so release 1.0's floorplan with its power grid, from
# its own sources, is the start.
[frozen]
start = "build/bcr_lane/pdn.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.0 is laid out again from a new netlist in the outline and pins of release 1.3's partition, which are release 1.0's"

# 8% below release 1.3's 18.13 mW over the whole workload run
[[goal]]
figure = "power_mw"
max = 16.7
