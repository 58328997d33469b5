# Partition views

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set view_dir $build_dir/abstract
file mkdir $view_dir

# Time the routed partition with its built trees
read_db $build_dir/final.odb
read_timing_libraries $corner
read_spef $build_dir/final.spef
set clock_tree_built 1

# Read the constraints without the driving cells, since the model would
# count the clock port's driver into every arc and read hold too well.
set source [open $sdc_file]
set kept {}
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
close $source
set sdc_file $view_dir/views_$corner.sdc
set copy [open $sdc_file w]
puts $copy [join $kept "\n"]
close $copy
read_constraints
set_propagated_clock [all_clocks]

# Write the model without the constraints' derates, since the top's own
# derates apply to its arcs once more
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
puts "wrote $view_dir/${level}_$corner.lib"

if {$corner eq $placement_corner} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "wrote $view_dir/$level.lef"
}
