# Global placement

source [file join [file dirname [info script]] settings.tcl]

open_stage scan_swap

# Leave out the scan inputs, which are not stitched yet
check_constrained {*/SI}

# Give every port its own buffer. The scan inputs, unused until the
# chains are stitched, get theirs then.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer

global_placement -timing_driven -density $placement_density

check_supplies -floorplanning
report_placement global_place

save_stage global_place
write_verilog $build_dir/global_place.v
