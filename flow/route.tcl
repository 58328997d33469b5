# Routing

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

set clock_tree_built 1
open_corners cts
time_against_tree -placement

# Keep the layer above the SRAM pins off their pin edge, so that the
# router enters each M4 pin from the side. A via dropped from above lands
# beside the SRAM's own M4 supply stripes and breaks their spacing.
set block [ord::get_db_block]
foreach {master layer margin} $pin_edge_keepouts {
  set keepout_layer [[ord::get_db_tech] findLayer $layer]
  set margin [dbu $margin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set outline [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      foreach {side inside} [list west [expr {[$box xMin] <= [$outline xMin]}] \
          east [expr {[$box xMax] >= [$outline xMax]}] \
          south [expr {[$box yMin] <= [$outline yMin]}] \
          north [expr {[$box yMax] >= [$outline yMax]}]] {
        if {$inside} {
          dict lappend edges $side [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    dict for {side corners} $edges {
      set xs [lmap {x1 y1 x2 y2} $corners {list $x1 $x2}]
      set ys [lmap {x1 y1 x2 y2} $corners {list $y1 $y2}]
      odb::dbObstruction_create $block $keepout_layer \
        [expr {[tcl::mathfunc::min {*}[concat {*}$xs]] - $margin}] \
        [expr {[tcl::mathfunc::min {*}[concat {*}$ys]] - $margin}] \
        [expr {[tcl::mathfunc::max {*}[concat {*}$xs]] + $margin}] \
        [expr {[tcl::mathfunc::max {*}[concat {*}$ys]] + $margin}]
    }
  }
}

# Route on the gcell grid
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt \
  -congestion_iterations $global_route_iterations -verbose

# Repair on the global routes, legalize and route again, with a second
# round where the new routes still miss. Each round routes the whole die
# anew, since an incremental route left the top's band overflowing. The
# repair's cures against switching neighbours are left out: at the top
# they buffered some 7,000 nets over the partitions, which no limit asks
# for, and the buffers crowded the band until it overflowed.
time_against_tree -global_routing
if {[info commands leave_out_noise_cures] ne ""} {
  leave_out_noise_cures
}
for {set round 1} {$round <= $repair_rounds} {incr round} {
  # Repair slew and load with the mode ports free, since sign-off checks
  # the limits also on nets that a mode holds constant, such as the long
  # test-mode nets of the top.
  unset_case_analysis [get_ports $mode_ports]
  repair_design
  read_corner_constraints
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
  detailed_placement
  global_route -congestion_report_file $report_dir/congestion.rpt \
    -congestion_iterations $global_route_iterations -verbose
  time_against_tree -global_routing
  set setup_slack [worst_slack -max -corner $setup_corner]
  set hold_slack [worst_slack -min -corner $hold_corner]
  puts [format "repair round %d: setup %.1f ps, hold %.1f ps" $round $setup_slack $hold_slack]
  if {$setup_slack >= 0 && $hold_slack >= 0} {
    break
  }
}
check_placement
report_corners global_route
save_stage global_route

# Stop here while setup or hold misses by more than the gate
foreach {side corner} [list max $setup_corner min $hold_corner] {
  set slack [worst_slack -$side -corner $corner]
  if {$slack < -$route_gate} {
    error [format "%s slack %.1f ps at %s misses by more than %.1f ps: not routing in detail" \
      [expr {$side eq "max" ? "setup" : "hold"}] $slack $corner $route_gate]
  }
}

# Route in detail
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# Check antennas. The kit's LEF gives no antenna rules, so this guards
# only against a changed LEF.
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}

save_stage route
