# Lane partition, scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name lane_clk -period 10000 [get_ports lane_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk lane_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lane_clk}]

# Mode
# Shift loads every flop of a chain from its scan input and opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the reset pins to the flops without their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Clock arrivals for the port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set lane [at_mean_arrival lane_clk]

# lane_clk, lane ports and chains 0 and 1
set lane_in [get_ports {lane_rst_n lane_word* scan_in[0] scan_in[1]}]
set_input_delay {*}$lane -max 4000 $lane_in
set_input_delay {*}$lane -min 0 $lane_in
set_output_delay {*}$lane -max 4000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$lane -min 0 [get_ports {scan_out[0] scan_out[1]}]

# core_clk, every other port and chains 2 to 5
set core_in [get_ports {core_rst_n cfg_* aln_search aln_release aln_read aln_drop aln_flush buf_rdata* trk_slot_* trk_delta* trk_ramp_base* trk_win_valid trk_bsum_left* trk_bsum_right* trk_phi_prev* trk_qoffset* trk_qprev* scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {sts_* aln_ready aln_parked aln_level* aln_head_idle aln_next_idle buf_w* fe_* trk_bsum_valid trk_bsum_first trk_bsum_end trk_bsum trk_phi_valid trk_phi_first trk_phi trk_jump* trk_qlast* fec_* scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Crossings
source flow/constraints/bcr_lane.crossings.sdc
