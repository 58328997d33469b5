# Lane partition settings

set role partition

# libraries and corners
set vt_flavors {R L SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}
set placement_corner ss
set timing_corners {ss ff}
set setup_corner ss
set hold_corner ff

# floorplan
set utilization 0.56
set routing_layers M2-M5
set top_layer M5
set max_placed_utilization 0.70

# pins
set pin_layers {M3 M5}
set pin_edge_margin 1.08
set pin_sides {
  {lane_* south}
  {* north}
}

# The groups run from west to east in the order of the top units above
# them. The buffer ports sit under the SRAM channel, and the quadrant-loop
# pins next to it, at the middle of the edge, so that the far lanes on
# both sides see the same distance to the adder.
set pins_north_west {
  {scan_en test_mode scan_in* scan_out*}
  {cfg_* sts_*}
  {aln_*}
  {fe_*}
  {trk_bsum* trk_win_valid}
  {trk_slot_* trk_delta* trk_ramp_base*}
}
set pins_north_channel {
  {buf_wvalid buf_wflags* buf_wdata*}
  {core_clk core_rst_n}
  {buf_rdata*}
}
set pins_north_east {
  {trk_jump* trk_qoffset*}
  {trk_phi* trk_qlast* trk_qprev*}
  {fec_*}
}

# taps and power grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 0
set grid_pin_layer M5
# The M5 straps are the partition's supply pins. They run to the outline, so
# that the top's M5 straps land on their ends, and sit on the 9.72 um grid
# that the top's M5 and M7 straps share across all four partitions.
#
# The M3 straps start with VDD, so that the west edge, where the first M5
# strap is VSS, has a VDD strap within 1.4 um (the worst drop at b796f18
# was a hold buffer at x = 2.1 um, 5.7 um along its rail from VDD).
set grid_straps {
  {M3 0.090 10.80 1.35 power_first}
  {M5 0.984 9.72 2.106 boundary}
}
# The top's second set of M5 straps ends on the north and south edges at
# these places (layer, width, pitch, first centre from the west edge), so
# no pin may sit under their ends.
set top_strap_ends {
  {M5 0.120 9.72 0.756}
}
# A stack from the rails to a wide M5 strap takes two columns of cuts. Full
# width, its landing pads on M2 to M4 under each 0.984 um strap overflowed
# the global route on M2 along the straps.
set grid_connects {
  {M1 M2}
  {M2 M3}
  {M2 M5 2}
}

# placement
# Every output drives a wire of up to 200 um in the top.
set output_buffer BUFx4f_ASAP7_75t_R
set placement_density 0.64

# Chains 0 and 1 take the lane clock, 2 to 5 the core clock.
set scan_chains {
  0 lane_clk
  1 lane_clk
  2 core_clk
  3 core_clk
  4 core_clk
  5 core_clk
}
set scan_enable scan_en
set scan_buffer BUFx4f_ASAP7_75t_R
set scan_leaf_span 5.0
set scan_trunk_span 20.0

# clock trees
set clock_layers M4-M5
set clock_wire_layer M5
set short_clock_net 10
set clock_max_skew 40
set clock_advances {}
set clock_groups {
  core_clk registers *
  lane_clk registers *
}

# repair after the tree
set setup_margin 10
set hold_margin 10

# routing
set mode_ports {scan_en test_mode}
set pin_edge_keepouts {}
set global_route_adjustments {M2-M5 0.15}
set global_route_iterations 100
set repair_rounds 2
set route_gate 20

# fill
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# reports
set loop_from trk_jump*
set loop_to trk_qoffset*

# a later release's own settings, read over these
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}
