# Floorplan

source [file join [file dirname [info script]] settings.tcl]

read_physical_libraries
read_timing_libraries $placement_corner
read_verilog $netlist
link_design $level
read_constraints
check_constrained

set db [ord::get_db]
set block [ord::get_db_block]
set site asap7sc7p5t
set row_height 0.27

if {$role eq "partition"} {

  # Count the area as it will be after the scan swap
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
      set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {$cell_area / $utilization}]

  # Choose the core width that gives the die its aspect. The die is four
  # partitions wide plus channels and margins, and one partition tall plus
  # the south gap and the band. With the core's area fixed, width equal to
  # aspect times height is a quadratic in the core width.
  set margin $lane_core_margin
  set fixed_width [expr {2 * $die_side_margin + 8 * $margin + 3 * $lane_channel}]
  set fixed_height [expr {$lane_south_gap + 2 * $margin + $band_height}]
  set b [expr {$fixed_width - $die_aspect * $fixed_height}]
  set core_width [expr {(-$b + sqrt($b * $b + 16.0 * $die_aspect * $core_area)) / 8.0}]

  set width [snap_up [expr {$core_width + 2 * $margin}] $lane_step]
  set core_width [expr {$width - 2 * $margin}]
  set core_height [snap_up [expr {$core_area / $core_width}] [expr {2 * $row_height}]]
  set height [expr {$core_height + 2 * $margin}]
  puts [format "outline from the cell area %.3f x %.3f um" $width $height]

  # Keep the outline frozen with the RTL, once it is set
  if {[info exists lane_outline]} {
    lassign $lane_outline width height
    set core_width [expr {$width - 2 * $margin}]
    set core_height [expr {$height - 2 * $margin}]
  }

  initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

  puts [format "cell area %.1f um2 with scan flops, core %.2f x %.2f um, outline %.3f x %.3f um" \
    $cell_area $core_width $core_height $width $height]

} else {

  # Size the die from the partition's outline
  set lane_master [$db findMaster $partition]
  set lane_width [microns [$lane_master getWidth]]
  set lane_height [microns [$lane_master getHeight]]
  set width [expr {2 * $die_side_margin + $lane_count * $lane_width + ($lane_count - 1) * $lane_channel}]
  set height [expr {$lane_south_gap + $lane_height + $band_height}]

  initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]

  # Place the partitions in a row, lane 0 at the west
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    if {![regexp {(\d+)$} [$inst getName] -> lane]} {
      error "cannot tell the lane of [$inst getName]"
    }
    set x [expr {$die_side_margin + $lane * ($lane_width + $lane_channel)}]
    $inst setOrient R0
    $inst setLocation [dbu $x] [dbu $lane_south_gap]
    $inst setPlacementStatus FIRM
    puts [format "%s at %.3f %.3f" [$inst getName] $x $lane_south_gap]
  }

  puts [format "die %.3f x %.3f um, aspect %.3f" $width $height [expr {$width / $height}]]
}

# Make tracks and routing layers
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers

save_stage floorplan
