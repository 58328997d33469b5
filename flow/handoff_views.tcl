# Hand-off views

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir/spef $handoff_dir/lib $handoff_dir/lef

# Extract the routed level. ASAP7 has one set of extraction rules, so
# every corner reads the same file.
read_db $build_dir/final.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $handoff_dir/spef/${level}_$corner.spef
write_spef $spef
puts "wrote $spef"

# Leave the partition's model and abstract to its own views step
if {$role ne "top"} {
  exit
}

# Time the top on its built trees
read_timing_libraries $corner
read_spef $spef
set clock_tree_built 1

# Drop the driving cells from the constraints, since the model would
# count the clock port's driver into every arc and read hold too well.
set work_dir $build_dir/handoff
file mkdir $work_dir
set source [open $sdc_file]
set kept {}
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
close $source
set sdc_file $work_dir/views_$corner.sdc
set copy [open $sdc_file w]
puts $copy [join $kept "\n"]
close $copy
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef

# Write the model without the 5% derates, which the chip applies to its
# arcs once more. The SRAMs keep only what their typical-only view needs
# beyond that, so that 0.90 and 1.10 result in the chip.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_timing_derate -early -cell_delay [expr {0.90 / 0.95}] [get_lib_cells */$sram]
set_timing_derate -late -cell_delay [expr {1.10 / 1.05}] [get_lib_cells */$sram]

set library $handoff_dir/lib/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $library
puts "wrote $library"

# Write the block abstract once, with the M7 straps as supply pins
if {$corner eq $placement_corner} {
  set lef $handoff_dir/lef/$level.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set source [open $lef]
  set text [read $source]
  close $source
  foreach net {VDD VSS} {
    if {![regexp "PIN $net\\s+DIRECTION INOUT ;\\s+USE (POWER|GROUND) ;\\s+PORT\\s+LAYER $grid_pin_layer ;" $text]} {
      error "$lef has no $net pin on $grid_pin_layer"
    }
  }
  puts "wrote $lef"
}
