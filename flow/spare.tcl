# Spare cells on a routed level

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

# Open the routed start with the setup and hold corners
read_db $::env(SPARE_START)
define_corners {*}$timing_corners
foreach corner $timing_corners {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
set_dont_use $dont_use
set clock_tree_built 1
read_corner_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $routing_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
source $::env(SPARE_SITES)

# Take the fill out
remove_fillers

# Lock every cell of the start where it stands, and keep it from repair
set start {}
foreach inst [$block getInsts] {
  lappend start [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
  if {[$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
  $inst setDoNotTouch 1
}
global_route -start_incremental

# Add the clusters on their planned sites, every input on a tie net
set orientations {N R0 FS MX S R180 FN MY}
foreach entry $spare_cells {
  lassign $entry name master_name x y orient ties
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "$name is already in the layout"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get $orientations $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $ties {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    $iterm connect $net
  }
  $inst setDoNotTouch 1
}
connect_supplies
puts "spares: [llength $spare_cells] cells in [llength $spare_clusters] clusters"

# Legalize the spares among the locked start. The plan knows the rows and
# the cells but not the power straps, so a spare on a strap's site moves
# to the nearest free one.
detailed_placement
check_placement -verbose

# Route the tie nets
global_route -end_incremental -congestion_report_file $report_dir/spare_congestion.rpt
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/spare_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
puts "router violations: [detailed_route_num_drvs]"

# Give the start's cells their own status again
foreach entry $start {
  lassign $entry inst status kept
  $inst setPlacementStatus $status
  $inst setDoNotTouch $kept
}

# Fill and final views, as for the start
filler_placement $fill_cells
connect_supplies
check_placement
check_supplies
set violations [count_route_markers $report_dir/final_drc.rpt]
puts "router violations with fill: $violations"
save_stage final
write_verilog $build_dir/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_corner_constraints
report_corners final
