# Release 1.0's lane partition
include = "signoff/bcr_lane.base.toml"
design = "build/base/bcr_lane.json"

[vars]
layout = "build/bcr_lane"

[files]
synth = "build/synth/bcr_lane/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
