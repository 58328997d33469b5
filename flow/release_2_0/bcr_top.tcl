# Release 2.0 top settings

# clock gates
# The clock gates are instantiated as ICGx1 in the regular flavour; the
# tree takes them in the super-low flavour, of the same footprint, whose
# 13 ps against 21 ps at SS shortens each gated branch and so the
# insertion that every branch is balanced to.
set clock_gate_masters {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}

# clock trees
# The FEC output registers keep their 280 ps cap for the 445 ps output
# delay, while the gated branches make the rest of core_clk later (252 to
# 312 ps with the gates in the super-low flavour). The tree builder meets an
# asked advance only coarsely: 30, 40 and 46 ps gave the FEC output
# registers 261 to 286, 261 to 281 and 269 to 281 ps, while 52 ps gives 234
# to 245 ps, under the cap at every register. They then stand more than the
# sign-off's port skew ahead of the mean arrival, and its configuration
# lists them as clocked apart for pin timing.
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
