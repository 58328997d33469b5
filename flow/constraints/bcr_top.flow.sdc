# Top level, layout repair across both modes

# Functional mode
source flow/constraints/bcr_top.func.sdc

# Shift-mode hold budgets
# The shift mode gives the lane words no hold time at the pins, against 40 ps
# in functional mode. The layout is repaired in functional mode alone, so it
# takes the smaller budget here to cover both modes' hold checks.
foreach lane {0 1 2 3} {
    set_input_delay {*}[at_mean_arrival lane_clk$lane] -min 0 [get_ports lane_word$lane*]
}
