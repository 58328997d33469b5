# Clocks of the far-bit case
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name lane_clk -period 888.8 [get_ports lane_clk]
