# Lane partition, functional mode

# Clocks
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name lane_clk -period 888.8 [get_ports lane_clk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk lane_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lane_clk}]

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

# Clock arrivals for the port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set lane [at_mean_arrival lane_clk]

# lane_clk, lane word
set_input_delay {*}$lane -max 355 [get_ports lane_word*]
# Hold counts from the lane_clk pin, as the top sees it. 40 ps after the
# edge at the pin is 40 ps less the tree's insertion after the mean arrival,
# so the insertion cannot use up the top's 40 ps.
set_input_delay {*}$lane -min [expr {40 - [mean_clock_arrival lane_clk]}] [get_ports lane_word*]

# core_clk, configuration and core reset
# The top drives every north input from a register. Clock-to-output 124 ps,
# about 150 ps of wire and repeaters and up to 100 ps of skew to this
# partition's tree make 375 ps.
set config_in [get_ports {core_rst_n cfg_preamble_len*}]
set_input_delay {*}$core -max 375 $config_in
set_input_delay {*}$core -min 0 $config_in

# core_clk, aligner
set aligner_in [get_ports {aln_search aln_release aln_read aln_drop aln_flush}]
set_input_delay {*}$core -max 375 $aligner_in
set_input_delay {*}$core -min 0 $aligner_in
# Every north output ends at a top register. About 150 ps of wire, 45 ps of
# setup and up to 100 ps of skew make 300 ps.
set aligner_out [get_ports {sts_overflow aln_ready aln_parked aln_level* aln_head_idle aln_next_idle}]
set_output_delay {*}$core -max 300 $aligner_out
set_output_delay {*}$core -min 0 $aligner_out

# core_clk, look-ahead buffer
set_output_delay {*}$core -max 300 [get_ports buf_w*]
set_output_delay {*}$core -min 0 [get_ports buf_w*]
# The SRAMs' read data come 218 ps after the clock, 10% more for their
# typical-only view, and then run down to the partition.
set_input_delay {*}$core -max 320 [get_ports buf_rdata*]
set_input_delay {*}$core -min 0 [get_ports buf_rdata*]

# core_clk, frequency estimate
set_output_delay {*}$core -max 300 [get_ports fe_*]
set_output_delay {*}$core -min 0 [get_ports fe_*]

# core_clk, tracking exchange
set tracking_in [get_ports {trk_slot_* trk_delta* trk_ramp_base* trk_win_valid trk_bsum_left* trk_bsum_right* trk_phi_prev* trk_qprev*}]
set_input_delay {*}$core -max 375 $tracking_in
set_input_delay {*}$core -min 0 $tracking_in
set tracking_out [get_ports {trk_bsum_valid trk_bsum_first trk_bsum_end trk_bsum trk_phi_valid trk_phi_first trk_phi trk_qlast*}]
set_output_delay {*}$core -max 300 $tracking_out
set_output_delay {*}$core -min 0 $tracking_out

# core_clk, quadrant-offset loop
# The loop closes in one cycle through the top's adder. Outside the
# partitions it takes about 435 ps (250 ps of wire to the adder and back,
# 60 ps of adder, 100 ps of skew and 25 ps of OCV). Of the rest, the jump
# flop keeps 204 ps to its port and the offset input 224 ps to its flop,
# setup included.
set_output_delay {*}$core -max 660 [get_ports trk_jump*]
set_output_delay {*}$core -min 0 [get_ports trk_jump*]
set_input_delay {*}$core -max 640 [get_ports trk_qoffset*]
set_input_delay {*}$core -min 0 [get_ports trk_qoffset*]

# core_clk, FEC output
set_output_delay {*}$core -max 300 [get_ports fec_*]
set_output_delay {*}$core -min 0 [get_ports fec_*]

# Scan ports
# The chains carry no data in this mode, but keep the budgets of their
# clocks so that nothing on them is left untimed. Chains 0 and 1 run on
# lane_clk, 2 to 5 on core_clk.
set_input_delay {*}$lane -max 375 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$lane -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$lane -max 300 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$lane -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$core -max 375 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# Lane reset
# lane_rst_n has no clock and only clears the lane side's reset
# synchronizer, so it is bounded like a crossing.
set_max_delay 700 -ignore_clock_latency -from [get_ports lane_rst_n] -to [get_cells u_lane_rx.u_reset_sync.stage*]
# The pin has no clock, so a removal check would mean nothing.
set_false_path -hold -from [get_ports lane_rst_n] -to [get_cells u_lane_rx.u_reset_sync.stage*]

# Core reset into the lane side
# The core reset, registered at the boundary, also clears the lane side's
# reset synchronizer on lane_clk. The bound ends at the synchronizer's
# reset pins alone, so the lane_rst_n pin keeps its own bound above.
set_max_delay 700 -ignore_clock_latency -to [get_pins u_lane_rx.u_reset_sync.stage*/RESETN]
# The clocks are unrelated, so a removal check would mean nothing.
set_false_path -hold -to [get_pins u_lane_rx.u_reset_sync.stage*/RESETN]

# Crossings
source flow/constraints/bcr_lane.crossings.sdc
