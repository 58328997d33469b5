# Release 1.3: the mark index change on release 1.2's top, wired from its spares alone
include = "signoff/bcr_top.base.toml"
design = "build/metal/design.json"

[vars]
lane = "build/bcr_lane_spare"
lane_run = "bcr_lane_spare"
layout = "build/bcr_top_metal"

[files]
synth = "build/metal/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The base masks of release 1.2 are taken as made: the same cells in the
# same places, fill included. The changed nets reach M5 at most, where a
# net that already ran on the upper layers joins a new pin, so the masks
# from V4 up stay as made.
[frozen]
start = "build/bcr_top_spare/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change: spare cells of release 1.2 wired into the logic on M1 to M5"

# Written by scripts/metal_patch.py from the patch table: the frozen goals
# no cell of the start is added, removed, moved or resized: the patch uses spares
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

# 20 nets whose pins change, and one neighbour that the router may reroute for each
[[goal]]
figure = "nets_rerouted"
max = 40
# End of the patch table's entries
