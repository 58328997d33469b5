# Lane partition crossings

# lane_clk and core_clk have no fixed phase, yet no clock group is set.
# Every path between them is one of the crossings below, and each keeps a
# bound of 700 ps that ignores clock latency. A bus is named whole in one
# command, so that its bits are timed together.

# Write pointer, lane_clk to core_clk
# The Gray-coded pointer enters a two-flop synchronizer.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_lane_rx.write_gray*] -to [get_cells u_lane_deskew.u_write_sync.stage1*]
# The clocks are unrelated, so a hold check would mean nothing.
set_false_path -hold -from [get_cells u_lane_rx.write_gray*] -to [get_cells u_lane_deskew.u_write_sync.stage1*]

# Lost-word count, lane_clk to core_clk
# The Gray-coded count enters a two-flop synchronizer.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_lane_rx.overflow_gray*] -to [get_cells u_lane_deskew.u_overflow_sync.stage1*]
# The clocks are unrelated, so a hold check would mean nothing.
set_false_path -hold -from [get_cells u_lane_rx.overflow_gray*] -to [get_cells u_lane_deskew.u_overflow_sync.stage1*]

# FIFO storage, lane_clk to core_clk
# An entry is read only after the write pointer that covers it has passed
# the synchronizer, two core cycles after the entry was written, so it is
# still while the read side samples it. The bound ends at core_clk, so the
# scan chain through the entries keeps its lane_clk timing.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_lane_rx.g_entry*.entry_n*] -to [get_clocks core_clk]
# The entry is still when it is read, so a hold check would mean nothing.
set_false_path -hold -from [get_cells u_lane_rx.g_entry*.entry_n*] -to [get_clocks core_clk]

# Lane-side reset, lane_clk to core_clk
# The lane side's synchronized reset clears the read side's reset
# synchronizer asynchronously.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_lane_rx.u_reset_sync.stage*] -to [get_cells u_lane_deskew.u_reset_sync.stage*]
# The clocks are unrelated, so a removal check would mean nothing.
set_false_path -hold -from [get_cells u_lane_rx.u_reset_sync.stage*] -to [get_cells u_lane_deskew.u_reset_sync.stage*]

# Read pointer, core_clk to lane_clk
# The Gray-coded pointer enters a two-flop synchronizer.
set_max_delay 700 -ignore_clock_latency -from [get_cells u_lane_deskew.read_gray*] -to [get_cells u_lane_rx.u_read_sync.stage1*]
# The clocks are unrelated, so a hold check would mean nothing.
set_false_path -hold -from [get_cells u_lane_deskew.read_gray*] -to [get_cells u_lane_rx.u_read_sync.stage1*]
