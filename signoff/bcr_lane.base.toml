# The partition's sign-off set-up, shared by release 1.0 and its spare cells: the specification's
# limits, modes, port budgets, scan, crossings and allowances
include = "signoff/bcr_lane.limits.toml"

[[mode]]
name = "func"
sdc = ["flow/constraints/bcr_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bcr_lane.shift.sdc"]

# Port budgets, functional mode
[[timing.port]]
name = ["lane_word*"]
modes = ["func"]
input_ns = [0.040, 0.355]

# SRAM read data, 218 ps after the clock with the typical view's derate
[[timing.port]]
name = ["buf_rdata*"]
modes = ["func"]
input_ns = [0.0, 0.320]

# Quadrant-offset loop, closed through the top's adder in one cycle
[[timing.port]]
name = ["trk_qoffset*"]
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = ["trk_jump*"]
modes = ["func"]
output_ns = [0.0, 0.660]

# Inputs from top registers
[[timing.port]]
name = ["core_rst_n", "cfg_preamble_len*", "aln_search", "aln_release", "aln_read", "aln_drop", "aln_flush",
        "trk_slot_*", "trk_delta*", "trk_ramp_base*", "trk_win_valid", "trk_bsum_left*", "trk_bsum_right*",
        "trk_phi_prev*", "trk_qprev*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.375]

# Outputs to top registers
[[timing.port]]
name = ["sts_overflow", "aln_ready", "aln_parked", "aln_level*", "aln_head_idle", "aln_next_idle", "buf_w*",
        "fe_*", "trk_bsum_valid", "trk_bsum_first", "trk_bsum_end", "trk_bsum", "trk_phi_valid", "trk_phi_first",
        "trk_phi", "trk_qlast*", "fec_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]

# Port budgets, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Unused bits of the lane word
[[allow]]
what = "unread_input"
names = ["lane_word[80]", "lane_word[81]", "lane_word[82]", "lane_word[83]", "lane_word[84]",
         "lane_word[85]", "lane_word[86]", "lane_word[87]", "lane_word[88]", "lane_word[89]",
         "lane_word[90]", "lane_word[91]", "lane_word[92]", "lane_word[93]", "lane_word[94]",
         "lane_word[95]", "lane_word[96]", "lane_word[97]", "lane_word[98]", "lane_word[99]",
         "lane_word[100]", "lane_word[101]", "lane_word[102]", "lane_word[103]", "lane_word[104]",
         "lane_word[105]", "lane_word[106]", "lane_word[107]", "lane_word[108]", "lane_word[109]",
         "lane_word[110]", "lane_word[111]", "lane_word[112]", "lane_word[113]", "lane_word[114]",
         "lane_word[115]", "lane_word[116]", "lane_word[117]", "lane_word[118]", "lane_word[119]",
         "lane_word[120]", "lane_word[121]", "lane_word[122]", "lane_word[123]", "lane_word[124]"]
reason = "bits 124 down to 20S of a lane word carry nothing"

# Scan, swapped in and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after placement"

# Crossings from lane_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx.write_gray*"]
reason = "Gray-coded write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx.overflow_gray*"]
reason = "Gray-coded count of lost words"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx.g_entry*.entry_n*"]
reason = "FIFO entries, read only behind the synchronized write pointer"

# Crossings from core_clk to lane_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_deskew.read_gray*"]
reason = "Gray-coded read pointer"

# Resets
[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
modes = ["func"]
reason = "the lane reset pin clears only the lane side's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
modes = ["func"]
reason = "the core reset, registered at the boundary, also holds the lane side's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_lane_rx.u_reset_sync.stage*"]
to = ["u_lane_deskew.u_reset_sync.stage*"]
modes = ["func"]
reason = "the lane side's reset holds the read side's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["lane_rst_n", "core_reset_n"]
modes = ["shift"]
reason = "test_mode hands the reset pins straight to the flops of both clocks, and the tester holds them still while it shifts"
