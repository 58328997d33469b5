# Release 1.2: the lane partition of release 1.0 with spare cells
include = "signoff/bcr_lane.base.toml"
design = "build/base/bcr_lane.json"

[vars]
layout = "build/bcr_lane_spare"

[files]
synth = "build/synth/bcr_lane/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Every cell and connection of the start stays, and the spares join
# nothing of it: their names are the only exception
[frozen]
start = "build/bcr_lane/final.def"
keep = ["netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells and their tie nets are all that the insertion adds to release 1.0's routed partition"

# Written by scripts/spare_plan.py from the spare plan: the spares' targets
# 37 clusters of 18 cells, tie cells included
[[goal]]
figure = "cells_added"
max = 666

# no cell of the start is removed, moved or resized
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 74 tie nets, and one neighbour that the router may reroute for each of the 37 tied pins of a cluster
[[goal]]
figure = "nets_rerouted"
max = 1443
# End of the spare plan's entries
