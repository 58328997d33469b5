# Clocks of the long-branch case
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name lane_clk -period 888.8 [get_ports lane_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
