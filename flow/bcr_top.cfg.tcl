# Top level settings

set role top
set partition bcr_lane
set partition_views $build_root/bcr_lane/abstract
set sram fakeregfile_128x64

# libraries and corners
set vt_flavors {R L SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICG*}
set placement_corner ss
set timing_corners {ss ff}
set setup_corner ss
set hold_corner ff

# floorplan
set core_margin 1.08
set routing_layers M2-M7
set top_layer M7
set max_placed_utilization 0.70

# pins
set pin_layers_north {M5 M7}
set pin_layers_side {M4 M6}
set pin_edge_margin 2.0
set pin_sides {
  {lane_* south}
  {core_clk north}
  {core_rst_n north}
  {fec_* north}
  {apb_* west}
  {scan_en west}
  {test_mode west}
}

# Each chain's ports go to the nearer side edge: those of lanes 0 and 1
# and of the APB chain west, the rest east.
set scan_chains_west {0 1 2 3 4 5 6 7 8 9 10 11 26}
foreach chain $scan_chains_west {
  lappend pin_sides [list "scan_in\\\[$chain\\\]" west] [list "scan_out\\\[$chain\\\]" west]
}
lappend pin_sides {scan_* east}
set clock_corner_offset 1.0

# macros
# The SRAMs stand 3.24 um above the partitions' north edge. At 2.16 um the
# global route overflowed on M2 where the SRAMs' lowest pins and the
# partitions' buffer pins both turn into the channel between an SRAM pair.
set sram_lift 3.24
set sram_halo 1.08

# taps and power grid
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_halo 1.08
set grid_pin_layer M7
# M5 and M7 straps lie over the partitions' supply pins, one pin pitch
# apart, so that each partition pin is joined straight up at every M6 strap.
# A second set of M5 straps halves the run of the thin M1 and M2 rails to
# a strap; it ends on the partitions' edges where they keep no pins.
set grid_straps {
  {M5 0.120 9.72 4.482}
  {M5 0.120 9.72 6.912}
  {M6 0.288 2.70 0.513}
  {M7 0.544 9.72 4.482}
}
set sram_straps {
  {M5 0.504 2.88 0.30}
}
set grid_connects {
  {M1 M2}
  {M2 M5}
  {M5 M6}
  {M6 M7}
}
set grid_cut_pitch {M6 0.078}

# placement
set output_buffer BUFx4f_ASAP7_75t_R
set placement_density 0.60

# Chains 24 and 25 take the core clock and 26 the APB clock. Chains 0 to
# 23 are the partitions' own, six each, passed through the top's ports.
set scan_chains {
  24 core_clk
  25 core_clk
  26 apb_clk
}
set partition_chains 6
set scan_enable scan_en
set scan_buffer BUFx4f_ASAP7_75t_R
set scan_leaf_span 5.0
set scan_trunk_span 20.0

# clock trees
set clock_layers M6-M7
set clock_wire_layer M6
set short_clock_net 10
set clock_max_skew 60
set clock_advances {u_fec_out.* 20}
set sram_clock core_clk
set sram_clock_pins {rclk wclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set clock_groups {
  core_clk {FEC output registers} u_fec_out.*
  core_clk {SRAM clock pins} u_lookahead_buf.*.u_ram/*
  core_clk {partition clock pins} u_lane*
  core_clk {other registers} *
  apb_clk registers *
}

# repair after the tree
# Sign-off read the scan input ports' hold 5 ps worse than the flow's
# final timing at a 10 ps margin, so the top repairs to 15 ps.
set setup_margin 10
set hold_margin 15

# routing
set mode_ports {scan_en test_mode}
set pin_edge_keepouts {
  fakeregfile_128x64 M5 0.1
}
# M6 and M7 carry the long wires over the partitions, with few pins and
# vias to make room for, so they keep a smaller reserve.
set global_route_adjustments {
  M2-M5 0.15
  M6-M7 0.10
}
set global_route_iterations 100
set repair_rounds 2
set route_gate 20

# fill
set fill_cells {}
foreach vt $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# reports
set loop_from u_lane*/trk_jump*
set loop_to u_lane%d/trk_qoffset*

# a later release's own settings, read over these
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
  source $::env(RELEASE_SETTINGS)
}
