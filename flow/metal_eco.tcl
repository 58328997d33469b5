# Metal-only change on the routed top

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

# Open the routed start, every net but the changed ones frozen as special
# wiring
read_physical_libraries
read_def $::env(METAL_SCRATCH)
set_routing_layers -signal $routing_layers -clock $clock_layers

set block [ord::get_db_block]
source $::env(METAL_PATCH)

# Lock every cell where it stands, fill included
set start {}
foreach inst [$block getInsts] {
  lappend start [list $inst [$inst getPlacementStatus] [$inst getOrigin] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Nets whose pins change
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    dict set ::touched [$net getName] $net
  }
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "the patch names net $name, which is neither in the layout nor made by the patch"
  }
  return $net
}

# Make the spares' output nets
foreach gate $metal_gates {
  lassign $gate name spare_name output inputs
  if {[$block findNet $output] ne "NULL"} {
    error "net $output is already in the layout"
  }
  odb::dbNet_create $block $output
}

# Take each used spare's inputs off its tie nets and join them to the logic
set used {}
foreach gate $metal_gates {
  lassign $gate name spare_name output inputs
  set spare [$block findInst $spare_name]
  if {$spare eq "NULL" || ![string match spare_* $spare_name]} {
    error "gate $name: no spare $spare_name"
  }
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
  foreach {pin net_name} $inputs {
    set net [find_net $net_name]
    touch $net
    [$spare findITerm $pin] connect $net
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "gate $name: input [[$iterm getMTerm] getName] of $spare_name is left open"
    }
    if {[$iterm isOutputSignal]} {
      set net [find_net $output]
      touch $net
      $iterm connect $net
    }
  }
  lappend used $spare
}

# Move the start's pins onto their new nets
foreach move $metal_moves {
  lassign $move cell_name pin net_name
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    error "no cell $cell_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no pin $cell_name/$pin on a net"
  }
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  touch $net
  $iterm connect $net
}
puts "metal patch: [llength $used] spares used, [llength $metal_moves] pins moved, [dict size $touched] nets with other pins"

# Stop where the plan's list of changed nets, which the frozen copy left
# to the router, differs from the nets that the edits changed
set planned {}
foreach line [split [read [open $::env(METAL_NETS)]] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend planned $line
  }
}
if {[lsort $planned] ne [lsort [dict keys $touched]]} {
  error "the edits change nets other than the plan's: [lsort [dict keys $touched]]"
}

# Route the changed nets on the lowest layers that close them. The other
# nets are frozen, and a changed net keeps the part of its wire that still
# serves, so its layer range reaches the highest layer that it already
# uses. The router's own range stays whole, because the macros' pins are
# reached from the upper layers.
source $::env(METAL_NET_TOPS)
lassign [split $routing_layers -] bottom_layer top_layer
set lowest_top [[[$block getTech] findLayer $::env(METAL_TOP_LAYER)] getRoutingLevel]
dict for {name net} $touched {
  set top $::env(METAL_TOP_LAYER)
  if {[dict exists $metal_net_tops $name]} {
    set wired [dict get $metal_net_tops $name]
    if {[[[$block getTech] findLayer $wired] getRoutingLevel] > $lowest_top} {
      set top $wired
    }
  }
  limit_net_layers $bottom_layer-$top [get_nets $name]
  puts "metal route: $name on $bottom_layer-$top"
}
global_route -end_incremental -congestion_report_file $report_dir/metal_congestion.rpt
detailed_route -output_drc $report_dir/metal_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
puts "metal route: $violations router violations"
if {$violations != 0} {
  error "$violations router violations after the metal route"
}

# Stop on any cell that the stage created, removed, moved or resized
if {[llength [$block getInsts]] != [llength $start]} {
  error "the stage changed the number of cells: [llength $start] -> [llength [$block getInsts]]"
}
foreach entry $start {
  lassign $entry inst status origin master
  if {[$inst getOrigin] ne $origin || [[$inst getMaster] getName] ne $master} {
    error "[$inst getName] moved or changed its cell"
  }
  $inst setPlacementStatus $status
}

# Check the wiring with the fill in place
set violations [count_route_markers $report_dir/metal_drc.rpt]
puts "router violations with fill: $violations"
if {$violations != 0} {
  error "$violations router violations on the metal-only layout"
}
set open [count_wiring_faults]
if {$open != 0} {
  error "$open wiring faults on the metal-only layout"
}

# List the used spares and the changed nets, and write the routed copy
set stream [open $build_dir/metal_cells.txt w]
foreach spare $used {
  puts $stream [$spare getName]
}
close $stream
set stream [open $build_dir/metal_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $stream $name
}
close $stream
write_def $::env(METAL_ROUTED)
