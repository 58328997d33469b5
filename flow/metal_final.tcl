# Views of the metal-only top

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

# Open the spliced layout with the setup and hold corners
read_physical_libraries
read_def $::env(METAL_LAYOUT)
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
set_dont_use $dont_use
set clock_tree_built 1
read_corner_constraints
set_routing_layers -signal $routing_layers -clock $clock_layers

# Check the wiring as it will be made
set violations [count_route_markers $report_dir/final_drc.rpt]
puts "router violations: $violations"
if {$violations != 0} {
  error "$violations router violations on the metal-only layout"
}
set open [count_wiring_faults]
if {$open != 0} {
  error "$open wiring faults on the metal-only layout"
}
check_supplies

# Save the layout and its views
save_stage final
write_verilog $build_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_corner_constraints
report_corners final
