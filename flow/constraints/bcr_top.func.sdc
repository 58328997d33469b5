# Top level, functional mode

# Clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name lane_clk0 -period 888.8 [get_ports lane_clk0]
create_clock -name lane_clk1 -period 888.8 [get_ports lane_clk1]
create_clock -name lane_clk2 -period 888.8 [get_ports lane_clk2]
create_clock -name lane_clk3 -period 888.8 [get_ports lane_clk3]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan is off, so every flop loads its functional data and every clock gate
# follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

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

# lane_clk0-3, lane words straight into the partitions
foreach lane {0 1 2 3} {
    set clock [at_mean_arrival lane_clk$lane]
    set_input_delay {*}$clock -max 355 [get_ports lane_word$lane*]
    set_input_delay {*}$clock -min 40 [get_ports lane_word$lane*]
}

# core_clk, FEC output
set_output_delay {*}$core -max 445 [get_ports fec_*]
set_output_delay {*}$core -min 0 [get_ports fec_*]

# apb_clk, APB
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 2500 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 2500 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# Scan ports
# The chains carry no data in this mode, but keep a budget on the clock of
# their chain so that nothing on them is left untimed. Each partition has
# six chains (two on its lane clock, then four on core_clk). The top's two
# core chains and its APB chain follow.
foreach lane {0 1 2 3} {
    set clock [at_mean_arrival lane_clk$lane]
    foreach chain {0 1 2 3 4 5} {
        set bit [expr {6 * $lane + $chain}]
        set chain_clock [expr {$chain < 2 ? $clock : $core}]
        set_input_delay {*}$chain_clock -max 300 [get_ports "scan_in\[$bit\]"]
        set_input_delay {*}$chain_clock -min 0 [get_ports "scan_in\[$bit\]"]
        set_output_delay {*}$chain_clock -max 300 [get_ports "scan_out\[$bit\]"]
        set_output_delay {*}$chain_clock -min 0 [get_ports "scan_out\[$bit\]"]
    }
}
set_input_delay {*}$core -max 300 [get_ports {scan_in[24] scan_in[25]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[24] scan_in[25]}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[24] scan_out[25]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[24] scan_out[25]}]
set_input_delay {*}$apb -max 2500 [get_ports {scan_in[26]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[26]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[26]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[26]}]

# Asynchronous resets
# core_rst_n has no clock and only clears the core reset synchronizer, so
# it is bounded like a crossing.
set_max_delay 700 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.stage*]
# The pin has no clock, so a removal check would mean nothing.
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells u_core_reset_sync.stage*]
# apb_rst_n has no clock and only clears the APB reset synchronizer, so it
# is bounded like a crossing.
set_max_delay 700 -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_cells u_apb_reset_sync.stage*]
# The pin has no clock, so a removal check would mean nothing.
set_false_path -hold -from [get_ports apb_rst_n] -to [get_cells u_apb_reset_sync.stage*]
foreach lane {0 1 2 3} {
    # lane_rst_nN has no clock and only clears the reset synchronizer of
    # its partition, so it is bounded like a crossing.
    set_max_delay 700 -ignore_clock_latency -from [get_ports lane_rst_n$lane] -to [get_pins u_lane$lane/lane_rst_n]
    # The pin has no clock, so a removal check would mean nothing.
    set_false_path -hold -from [get_ports lane_rst_n$lane] -to [get_pins u_lane$lane/lane_rst_n]
}

# Crossings
source flow/constraints/bcr_top.crossings.sdc
