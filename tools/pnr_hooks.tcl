# Place-and-route hooks

# Build the clock trees with a skew bound, and with set_clock_latency on
# register pins taken as skew to build in
proc build_clock_tree {max_skew built_in_skew} {
  set options [list -max_skew $max_skew]
  if {$built_in_skew} {
    lappend options -latency_as_skew
  }
  clock_tree_synthesis {*}$options
}

# Count the router's markers on the finished layout
proc count_route_markers {report} {
  detailed_route -check_only -output_drc $report
  return [detailed_route_num_drvs]
}

# Leave the repair's cures against switching neighbours out
proc leave_out_noise_cures {} {
  if {[info commands set_signoff_parts] ne ""} {
    set_signoff_parts -noise_cures 0
  }
}

# Keep the named nets to a range of routing layers, as far as the routers can
proc limit_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Count opens, dead ends and rings in the wiring
proc count_wiring_faults {} {
  return [check_wiring]
}
