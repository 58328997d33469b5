# Functional ECO on the routed top

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

# Write into the ECO's own folder, and start from the routed top of the
# frozen release
set start_dir $build_dir
set build_dir $build_root/$::env(ECO_LEVEL)
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir

read_db $start_dir/final.odb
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
source $::env(ECO_PATCH)

# Take the fill out and open an incremental global route
remove_fillers
global_route -start_incremental

# Note where every cell of the start stands
set frozen {}
foreach inst [$block getInsts] {
  lappend frozen [list [$inst getName] [$inst getPlacementStatus]]
}

# Nets whose pins change, for their wires to be rerouted
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] $net
  }
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "the patch names net $name, which is neither in the layout nor made by the patch"
  }
  return $net
}

# Join a pin to a net, also where the net is kept from repairs
proc join_pin {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc leave_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

proc place_new {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Make the patch's nets
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is already in the layout"
  }
  odb::dbNet_create $block $name
}

# Add the logic cells near what they join
set added {}
foreach entry $eco_cells {
  lassign $entry name master_name x y pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  place_new $inst $x $y
  foreach {pin net_name} $pins {
    set net [eco_net $net_name]
    join_pin [$inst findITerm $pin] $net
    touch $net
  }
  lappend added $inst
}

# Add the registers as scan flops, on the clock leaf and the chain of the
# nearest register on the same clock, just ahead of it in the chain
set added_registers {}
foreach entry $eco_registers {
  lassign $entry name master_name x y neighbour_name pins
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    error "register $name is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  place_new $inst $x $y
  foreach {pin net_name} $pins {
    set net [eco_net $net_name]
    join_pin [$inst findITerm $pin] $net
    touch $net
  }
  set neighbour [$block findInst $neighbour_name]
  if {$neighbour eq "NULL"} {
    error "no register $neighbour_name"
  }
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    join_pin [$inst findITerm $pin] $net
    touch $net
  }
  set chain_in [$neighbour findITerm SI]
  set previous [$chain_in getNet]
  join_pin [$inst findITerm SI] $previous
  leave_pin $chain_in
  join_pin $chain_in [[$inst findITerm QN] getNet]
  touch $previous
  lappend added_registers $inst
}

# Move the changed registers' inputs onto their new cones
foreach entry $eco_reconnect {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  leave_pin $iterm
  set net [eco_net $net_name]
  join_pin $iterm $net
  touch $net
}

# Remove the logic that drives nothing any more
set removed 0
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}
set dead 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dead
  }
}
connect_supplies
puts "patch: [llength $added] logic cells and [llength $added_registers] registers added, $removed cells and $dead nets removed"

# Legalize the new cells in the free sites, with every cell of the start
# locked where it stands until the routing is done
foreach entry $frozen {
  lassign $entry name status
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $status ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement

# Reroute the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
time_against_tree -global_routing
report_corners eco_global_route
save_stage eco_global_route

# Repair the patch's paths. The copied cones come from synthesis with its
# first sizes, so they need the repair that the rest of the top had. The
# cells of the start are kept from the repair, which may size the new
# cells and buffer their nets, and moves no cell. A hold margin just under
# zero keeps it from padding paths that already meet hold.
set untouched {}
foreach entry $frozen {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin -0.1 -hold_missed_only
foreach inst $untouched {
  $inst setDoNotTouch 0
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
time_against_tree -global_routing
report_corners eco_repair

# Route in detail
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
puts "router violations: [detailed_route_num_drvs]"

# Give the start's cells their own placement status again
foreach entry $frozen {
  lassign $entry name status
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}

# List the cells that the ECO added, for its picture
set started [dict create]
foreach entry $frozen {
  dict set started [lindex $entry 0] 1
}
set listing [open $build_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $started [$inst getName]]} {
    puts $listing [$inst getName]
  }
}
close $listing

# Fill and final views, as for the frozen release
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
