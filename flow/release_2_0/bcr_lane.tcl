# Release 2.0 partition settings

# hold ECO on the routed partition
# Release 2.0 is signed off with at least 5 ps of hold and removal at FF;
# the flow's extraction reads up to about 1.5 ps better than sign-off's
set eco_hold_margin 8
set final_start hold_eco
