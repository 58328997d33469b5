include = "signoff/bcr_top.limits.toml"
design = "design.json"

[vars]
layout = "build/bcr_top"
lane_layout = "build/bcr_lane"
lane_views = "build/bcr_lane/abstract"

[files]
synth = "build/synth/bcr_top/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/bcr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bcr_top.shift.sdc"]

# Look-ahead buffer SRAM, with the kit's views and our own model
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

# Hardened lane partition
[[macro]]
name = "bcr_lane"
lef = "$lane_views/bcr_lane.lef"
gds = "$lane_layout/final.gds"
lib = { slow = "$lane_views/bcr_lane_ss.lib", fast = "$lane_views/bcr_lane_ff.lib", typical = "$lane_views/bcr_lane_tt.lib" }

# Scan ports in functional mode, on the clock of their chain
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]

# Scan, swapped in and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after placement"

# Crossings from apb_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.link_req*", "u_apb_regs.link_write*", "u_apb_regs.link_index*", "u_apb_regs.link_data*"]
reason = "APB command bus, taken by the core side after two equal samples"

# Crossings from core_clk to apb_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_core_if.link_ack*", "u_apb_regs.u_core_if.link_err*", "u_apb_regs.u_core_if.link_rdata*"]
reason = "APB response bus, taken by the APB side after two equal samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_core_if.link_up*", "u_apb_regs.u_core_if.cfg_loaded*"]
reason = "flags that the core is out of reset and that its copy of the configuration is loaded"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin clears only the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
modes = ["func"]
reason = "each lane reset pin goes straight to its partition, whose own run checks the reset synchronizer behind it"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "the APB reset pin clears only the APB reset synchronizer"

# Unused bits of the APB write data
[[allow]]
what = "unread_input"
names = ["apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
         "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
         "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
         "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 6"
