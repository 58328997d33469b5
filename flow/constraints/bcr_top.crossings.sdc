# Top level crossings

# apb_clk and core_clk have no fixed phase, yet no clock group is set.
# Every path between them is one of the crossings below, and each keeps a
# bound of 700 ps that ignores clock latency. A bus is named whole in one
# command, so that its bits are timed together. The lane clocks reach no
# register of the top, and their crossings lie inside the partitions.

# APB command, apb_clk to core_clk
# Request, index and data enter a two-flop synchronizer as one bus, which
# the core side takes only after two equal samples.
set_max_delay 700 -ignore_clock_latency -from [get_cells {u_apb_regs.link_req* u_apb_regs.link_write* u_apb_regs.link_index* u_apb_regs.link_data*}] -to [get_cells u_apb_regs.u_core_if.u_command_sync.stage1*]
# The clocks are unrelated, so a hold check would mean nothing.
set_false_path -hold -from [get_cells {u_apb_regs.link_req* u_apb_regs.link_write* u_apb_regs.link_index* u_apb_regs.link_data*}] -to [get_cells u_apb_regs.u_core_if.u_command_sync.stage1*]

# APB response, core_clk to apb_clk
# Acknowledge, error and read data enter a two-flop synchronizer as one
# bus, which the APB side takes only after two equal samples.
set_max_delay 700 -ignore_clock_latency -from [get_cells {u_apb_regs.u_core_if.link_ack* u_apb_regs.u_core_if.link_err* u_apb_regs.u_core_if.link_rdata*}] -to [get_cells u_apb_regs.u_response_sync.stage1*]
# The clocks are unrelated, so a hold check would mean nothing.
set_false_path -hold -from [get_cells {u_apb_regs.u_core_if.link_ack* u_apb_regs.u_core_if.link_err* u_apb_regs.u_core_if.link_rdata*}] -to [get_cells u_apb_regs.u_response_sync.stage1*]

# Core state, core_clk to apb_clk
# The flags that the core is out of reset and that its configuration is
# loaded enter a two-flop synchronizer, one bit each.
set_max_delay 700 -ignore_clock_latency -from [get_cells {u_apb_regs.u_core_if.link_up* u_apb_regs.u_core_if.cfg_loaded*}] -to [get_cells u_apb_regs.u_state_sync.stage1*]
# The clocks are unrelated, so a hold check would mean nothing.
set_false_path -hold -from [get_cells {u_apb_regs.u_core_if.link_up* u_apb_regs.u_core_if.cfg_loaded*}] -to [get_cells u_apb_regs.u_state_sync.stage1*]
