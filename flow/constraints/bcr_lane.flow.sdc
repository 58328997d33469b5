# Lane partition, layout repair across both modes

# Functional mode
source flow/constraints/bcr_lane.func.sdc

# Shift-mode removal budget of the lane reset
# Both modes take lane_rst_n, through the AND with core_rst_n, to the reset
# pins of the lane side's reset synchronizer. Functional mode has no clock
# for the pin and leaves it out of hold; shift mode times its removal
# against lane_clk with no hold time at the pin. The layout is repaired in
# functional mode alone, so the pin takes the shift mode's budget here.
unset_path_exceptions -hold -from [get_ports lane_rst_n] -to [get_cells u_lane_rx.u_reset_sync.stage*]
unset_path_exceptions -hold -to [get_pins u_lane_rx.u_reset_sync.stage*/RESETN]
set_input_delay {*}$lane -min 0 [get_ports lane_rst_n]
# The core reset keeps its functional exception: its clock is unrelated to
# lane_clk, so a removal check would mean nothing.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_lane_rx.u_reset_sync.stage*/RESETN]
