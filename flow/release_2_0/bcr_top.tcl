# Release 2.0 top settings

# clock trees
# The gated branches make the whole core_clk tree about 45 ps later than
# release 1.3's, and the FEC output registers keep their 280 ps cap for
# the 445 ps output delay, so they are asked for further ahead.
set clock_advances {u_fec_out.* 52}

# Farthest that an SRAM clock gate may take its clock from, in um
set sram_gate_reach 100

# timing repair
# Release 2.0 is signed off with at least 5 ps of hold at FF, and the
# gated tree leaves the flow's hold about 5 ps from sign-off's
set hold_margin 20

# hold ECO on the routed top
set eco_hold_margin 8
set final_start hold_eco
