# Release 2.0 partition settings

# clock gates
# The clock gates are instantiated as ICGx1 in the regular flavour; the
# tree takes them in the super-low flavour, of the same footprint, whose
# 13 ps against 21 ps at SS shortens each gated branch and so the
# insertion that every branch is balanced to.
set clock_gate_masters {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL}

# hold ECO on the routed partition
# Release 2.0 is signed off with at least 5 ps of hold and removal at FF;
# the flow's extraction reads up to about 1.5 ps better than sign-off's
set eco_hold_margin 8
set final_start hold_eco

# power recovery in the hold ECO stage
# Cells that repair left in the low and super-low flavours go to a slower
# one where the routed setup slack through them at SS stays above this
# margin. The flow's extraction reads about 4 ps better than sign-off's
# setup slack, so about 10 ps stay at sign-off.
set eco_power_setup_margin 14
