include = "signoff/bcr_top.base.toml"
design = "build/base/design.json"

[vars]
lane = "build/bcr_lane"
lane_run = "bcr_lane"
layout = "build/bcr_top"

[files]
synth = "build/synth/bcr_top/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
