# Fill and final views

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

# Start from the routed database, or from the stage that a release's
# settings put after routing
set clock_tree_built 1
open_corners [expr {[info exists final_start] ? $final_start : "route"}]

# Fill the rows
filler_placement $fill_cells
connect_supplies
check_placement
check_supplies

# Count the router's markers again with the fill in place. Markers that
# routing left are counted here and in the report, and the stage goes on,
# so that the layout can still be streamed and looked at.
if {[info commands count_route_markers] eq ""} {
  error "no way to count the router's markers: the tools' hook is missing"
}
set violations [count_route_markers $report_dir/final_drc.rpt]
puts "router violations with fill: $violations"

# Save before extraction, which drops the router's patches
save_stage final
write_verilog $build_dir/final.v

# Extract and time as sign-off does
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_corner_constraints
report_corners final
set report [open $report_dir/final.rpt a]
puts $report "\nrouter violations with fill: $violations, listed in $report_dir/final_drc.rpt"
close $report
