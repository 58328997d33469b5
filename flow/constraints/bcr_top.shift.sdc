# Top level, scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name lane_clk0 -period 10000 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 10000 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 10000 [get_ports lane_clk2]
create_clock -name lane_clk3 -period 10000 [get_ports lane_clk3]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Shift loads every flop of a chain from its scan input and opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the reset pins to the flops without their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds every reset inactive while it shifts, so the reset pins
# start no path in this mode; with them free, their hold into the partitions
# and their removal at the APB reset synchronizer were timed against the
# 10 ns shift clocks.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Clock arrivals for the port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# lane_clk0-3, lane ports and each partition's chains 0 and 1
foreach lane {0 1 2 3} {
    set clock [at_mean_arrival lane_clk$lane]
    set first [expr {6 * $lane}]
    set second [expr {6 * $lane + 1}]
    set lane_in [get_ports "lane_rst_n$lane lane_word$lane* scan_in\[$first\] scan_in\[$second\]"]
    set_input_delay {*}$clock -max 4000 $lane_in
    set_input_delay {*}$clock -min 0 $lane_in
    set lane_out [get_ports "scan_out\[$first\] scan_out\[$second\]"]
    set_output_delay {*}$clock -max 4000 $lane_out
    set_output_delay {*}$clock -min 0 $lane_out
}

# core_clk, core reset, FEC output, each partition's chains 2 to 5 and the
# top's chains 24 and 25
set core_in {core_rst_n}
set core_out {fec_*}
foreach bit {2 3 4 5 8 9 10 11 14 15 16 17 20 21 22 23 24 25} {
    lappend core_in "scan_in\[$bit\]"
    lappend core_out "scan_out\[$bit\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_in]
set_input_delay {*}$core -min 0 [get_ports $core_in]
set_output_delay {*}$core -max 4000 [get_ports $core_out]
set_output_delay {*}$core -min 0 [get_ports $core_out]

# apb_clk, APB and the top's chain 26
set apb_in [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[26]}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[26]}]
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Crossings
source flow/constraints/bcr_top.crossings.sdc
