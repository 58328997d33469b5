# Release 1.1: the programmable drop mark, as an ECO on the routed top of release 1.0
include = "signoff/bcr_top.base.toml"
design = "build/eco/design.json"

[vars]
lane = "build/bcr_lane"
lane_run = "bcr_lane"
layout = "build/bcr_top_eco"

[files]
synth = "build/eco/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "build/bcr_top/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
reason = "release 1.0's routed top, changed only by the patch"
# Written by scripts/eco_config.py from the patch: the removed cells and the ECO's targets
# Cells of the changed cones that the patch leaves without loads, each with the register
# whose old cone it belonged to
except = [
  "_21735_",  # old cone of u_burst_ctrl.u_aligner.aln_read
  "_21727_",  # old cone of u_burst_ctrl.u_aligner.aln_read
  "_21644_",  # old cone of u_burst_ctrl.u_aligner.aln_drop
  "_21643_",  # old cone of u_burst_ctrl.u_aligner.aln_drop
  "_21631_",  # old cone of u_burst_ctrl.u_aligner.aln_drop
  "_21627_",  # old cone of u_burst_ctrl.u_aligner.aln_drop
  "_21635_",  # old cone of u_burst_ctrl.u_aligner.aln_drop
  "_14832_",  # old cone of u_apb_regs.u_core_if.link_rdata\[9\]
  "_14831_",  # old cone of u_apb_regs.u_core_if.link_rdata\[9\]
  "_14829_",  # old cone of u_apb_regs.u_core_if.link_rdata\[9\]
  "_14830_",  # old cone of u_apb_regs.u_core_if.link_rdata\[9\]
  "_14828_",  # old cone of u_apb_regs.u_core_if.link_rdata\[8\]
  "_14827_",  # old cone of u_apb_regs.u_core_if.link_rdata\[8\]
  "_14825_",  # old cone of u_apb_regs.u_core_if.link_rdata\[8\]
  "_14826_",  # old cone of u_apb_regs.u_core_if.link_rdata\[8\]
  "_14836_",  # old cone of u_apb_regs.u_core_if.link_rdata\[10\]
  "_14835_",  # old cone of u_apb_regs.u_core_if.link_rdata\[10\]
  "_14833_",  # old cone of u_apb_regs.u_core_if.link_rdata\[10\]
  "_14834_",  # old cone of u_apb_regs.u_core_if.link_rdata\[10\]
  "_21598_",  # old cone of u_apb_regs.reloaded
  "_21597_",  # old cone of u_apb_regs.reloaded
  "hold7658",  # old cone of u_apb_regs.preamble_len\[6\]
  "_14647_",  # old cone of u_apb_regs.preamble_len\[6\]
  "_14646_",  # old cone of u_apb_regs.preamble_len\[5\]
  "_14645_",  # old cone of u_apb_regs.preamble_len\[5\]
  "hold7648",  # old cone of u_apb_regs.preamble_len\[4\]
  "_14643_",  # old cone of u_apb_regs.preamble_len\[4\]
  "hold7614",  # old cone of u_apb_regs.preamble_len\[3\]
  "_14642_",  # old cone of u_apb_regs.preamble_len\[3\]
  "hold7613",  # old cone of u_apb_regs.preamble_len\[2\]
  "_14641_",  # old cone of u_apb_regs.preamble_len\[2\]
  "hold7609",  # old cone of u_apb_regs.preamble_len\[1\]
  "_14639_",  # old cone of u_apb_regs.preamble_len\[1\]
  "hold7637",  # old cone of u_apb_regs.preamble_len\[0\]
  "_14638_",  # old cone of u_apb_regs.preamble_len\[0\]
  "_14636_",  # old cone of u_apb_regs.preamble_len\[0\]
  "_14635_",  # old cone of u_apb_regs.preamble_len\[0\]
  "_14634_",  # old cone of u_apb_regs.preamble_len\[0\]
  "_14633_",  # old cone of u_apb_regs.preamble_len\[0\]
  "_14631_",  # old cone of u_apb_regs.preamble_len\[0\]
  "_21596_",  # old cone of u_apb_regs.link_write
  "_21595_",  # old cone of u_apb_regs.link_write
  "_21562_",  # old cone of u_apb_regs.link_state\[0\]
  "_21621_",  # old cone of u_apb_regs.link_req
  "_21561_",  # old cone of u_apb_regs.link_req
  "hold7641",  # old cone of u_apb_regs.link_index\[3\]
  "_15751_",  # old cone of u_apb_regs.link_index\[3\]
  "hold7657",  # old cone of u_apb_regs.link_index\[2\]
  "_15750_",  # old cone of u_apb_regs.link_index\[2\]
  "_15749_",  # old cone of u_apb_regs.link_index\[1\]
  "_15748_",  # old cone of u_apb_regs.link_index\[1\]
  "_15747_",  # old cone of u_apb_regs.link_index\[0\]
  "_15746_",  # old cone of u_apb_regs.link_index\[0\]
  "_15745_",  # old cone of u_apb_regs.link_data\[7\]
  "_15744_",  # old cone of u_apb_regs.link_data\[6\]
  "_15743_",  # old cone of u_apb_regs.link_data\[5\]
  "_15742_",  # old cone of u_apb_regs.link_data\[4\]
  "_15741_",  # old cone of u_apb_regs.link_data\[3\]
  "_15740_",  # old cone of u_apb_regs.link_data\[2\]
  "_15739_",  # old cone of u_apb_regs.link_data\[1\]
  "_15738_",  # old cone of u_apb_regs.link_data\[0\]
  "rebuffer3717",  # old cone of u_apb_regs.link_data\[0\]
  "_15737_",  # old cone of u_apb_regs.link_data\[0\]
  "_15736_",  # old cone of u_apb_regs.link_data\[0\]
  "_15735_",  # old cone of u_apb_regs.link_data\[0\]
  "_15734_",  # old cone of u_apb_regs.link_data\[0\]
  "_15945_",  # old cone of u_apb_regs.drain_count\[1\]
  "_15944_",  # old cone of u_apb_regs.drain_count\[1\]
  "_21564_",  # old cone of u_apb_regs.drain_count\[0\]
  "_15943_",  # old cone of u_apb_regs.drain_count\[0\]
  "_15942_",  # old cone of u_apb_regs.drain_count\[0\]
  "_21608_",  # old cone of u_apb_regs.ctrl_enable
  "_21607_",  # old cone of u_apb_regs.ctrl_enable
  "_21606_",  # old cone of u_apb_regs.ctrl_enable
  "_14632_",  # old cone of u_apb_regs.ctrl_enable
  "_21716_",  # old cone of u_apb_regs.config_dirty
  "_21714_",  # old cone of u_apb_regs.config_dirty
  "_21712_",  # old cone of u_apb_regs.config_dirty
  "_21711_",  # old cone of u_apb_regs.config_dirty
  "_14630_",  # old cone of u_apb_regs.config_dirty
  "_14499_",  # old cone of u_apb_regs.config_dirty
  "_15731_",  # old cone of u_apb_regs.config_dirty
  "_15730_",  # old cone of u_apb_regs.config_dirty
  "_21713_",  # old cone of u_apb_regs.config_dirty
  "_14629_",  # old cone of u_apb_regs.config_dirty
  "_21594_",  # old cone of u_apb_regs.bus_waiting
  "_15153_",  # old cone of u_apb_regs.bus_waiting
  "_21592_",  # old cone of u_apb_regs.bus_issued
  "_21591_",  # old cone of u_apb_regs.bus_issued
  "_21590_",  # old cone of u_apb_regs.bus_issued
  "_21589_",  # old cone of u_apb_regs.bus_issued
  "_15729_",  # old cone of u_apb_regs.bus_issued
  "_15727_",  # old cone of u_apb_regs.bus_issued
  "_21804_",  # old cone of u_apb_regs.apb_pslverr
  "_21803_",  # old cone of u_apb_regs.apb_pslverr
  "_21802_",  # old cone of u_apb_regs.apb_pslverr
  "_21801_",  # old cone of u_apb_regs.apb_pslverr
  "_21800_",  # old cone of u_apb_regs.apb_pslverr
  "_21600_",  # old cone of u_apb_regs.apb_pready
  "_21599_",  # old cone of u_apb_regs.apb_pready
  "_14571_",  # old cone of u_apb_regs.apb_prdata\[9\]
  "_14565_",  # old cone of u_apb_regs.apb_prdata\[8\]
  "_14564_",  # old cone of u_apb_regs.apb_prdata\[7\]
  "_14563_",  # old cone of u_apb_regs.apb_prdata\[6\]
  "_14561_",  # old cone of u_apb_regs.apb_prdata\[5\]
  "_14559_",  # old cone of u_apb_regs.apb_prdata\[4\]
  "_14557_",  # old cone of u_apb_regs.apb_prdata\[3\]
  "_14594_",  # old cone of u_apb_regs.apb_prdata\[31\]
  "_14593_",  # old cone of u_apb_regs.apb_prdata\[30\]
  "_14555_",  # old cone of u_apb_regs.apb_prdata\[2\]
  "_14554_",  # old cone of u_apb_regs.apb_prdata\[2\]
  "_14553_",  # old cone of u_apb_regs.apb_prdata\[2\]
  "_14552_",  # old cone of u_apb_regs.apb_prdata\[2\]
  "_14592_",  # old cone of u_apb_regs.apb_prdata\[29\]
  "_14591_",  # old cone of u_apb_regs.apb_prdata\[28\]
  "_14589_",  # old cone of u_apb_regs.apb_prdata\[27\]
  "_14588_",  # old cone of u_apb_regs.apb_prdata\[26\]
  "_14587_",  # old cone of u_apb_regs.apb_prdata\[25\]
  "_14586_",  # old cone of u_apb_regs.apb_prdata\[24\]
  "_14585_",  # old cone of u_apb_regs.apb_prdata\[23\]
  "_14584_",  # old cone of u_apb_regs.apb_prdata\[22\]
  "_14583_",  # old cone of u_apb_regs.apb_prdata\[21\]
  "_14582_",  # old cone of u_apb_regs.apb_prdata\[20\]
  "_14550_",  # old cone of u_apb_regs.apb_prdata\[1\]
  "_14548_",  # old cone of u_apb_regs.apb_prdata\[1\]
  "_14547_",  # old cone of u_apb_regs.apb_prdata\[1\]
  "_14581_",  # old cone of u_apb_regs.apb_prdata\[19\]
  "_14580_",  # old cone of u_apb_regs.apb_prdata\[18\]
  "_14579_",  # old cone of u_apb_regs.apb_prdata\[17\]
  "_14578_",  # old cone of u_apb_regs.apb_prdata\[16\]
  "rebuffer3873",  # old cone of u_apb_regs.apb_prdata\[16\]
  "_14577_",  # old cone of u_apb_regs.apb_prdata\[15\]
  "_14576_",  # old cone of u_apb_regs.apb_prdata\[14\]
  "_14575_",  # old cone of u_apb_regs.apb_prdata\[13\]
  "_14574_",  # old cone of u_apb_regs.apb_prdata\[12\]
  "_14570_",  # old cone of u_apb_regs.apb_prdata\[12\]
  "rebuffer3800",  # old cone of u_apb_regs.apb_prdata\[12\]
  "_14573_",  # old cone of u_apb_regs.apb_prdata\[11\]
  "_14572_",  # old cone of u_apb_regs.apb_prdata\[10\]
  "_14546_",  # old cone of u_apb_regs.apb_prdata\[10\]
  "rebuffer3872",  # old cone of u_apb_regs.apb_prdata\[10\]
  "_14545_",  # old cone of u_apb_regs.apb_prdata\[10\]
  "_14544_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14543_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14542_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14540_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14534_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14533_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14536_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14535_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14541_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14532_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14507_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14506_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14505_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14373_",  # old cone of u_apb_regs.apb_prdata\[0\]
  "_14372_",  # old cone of u_apb_regs.apb_prdata\[0\]
]

# 282 logic cells and 17 registers of the patch, and at most 30 buffers of its repair
[[goal]]
figure = "cells_added"
max = 329

# the patch's removed cells, and no other
[[goal]]
figure = "cells_removed"
max = 157

# every cell of the start stays where it stands and keeps its size
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 604 nets that the patch touches and two for each repair buffer, with one neighbour each that the router may reroute
[[goal]]
figure = "nets_rerouted"
max = 1328
# End of the patch's entries
