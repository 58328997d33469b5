# Release 1.2: the top of release 1.1 with spare cells, over the spare partitions
include = "signoff/bcr_top.base.toml"
design = "build/eco/design.json"

[vars]
lane = "build/bcr_lane_spare"
lane_run = "bcr_lane_spare"
layout = "build/bcr_top_spare"

[files]
synth = "build/eco/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Every cell and connection of the start stays, and the spares join
# nothing of it: their names are the only exception
[frozen]
start = "build/bcr_top_eco/final.def"
keep = ["netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "the spare cells and their tie nets are all that the insertion adds to release 1.1's routed top"

# Written by scripts/spare_plan.py from the spare plan: the spares' targets
# 83 clusters of 18 cells, tie cells included
[[goal]]
figure = "cells_added"
max = 1494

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

# 166 tie nets, and one neighbour that the router may reroute for each of the 37 tied pins of a cluster
[[goal]]
figure = "nets_rerouted"
max = 3237
# End of the spare plan's entries
