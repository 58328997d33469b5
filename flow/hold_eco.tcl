# Hold ECO on the routed level
#
# The route stage repairs hold on the global routes. Legalizing, routing
# globally again and routing in detail then take some picoseconds back
# (release 2.0's top: 20.0 ps after repair, 4.9 on the new global routes,
# 0.9 once extracted). This stage repairs the routed database against its
# extracted wires at each corner, with every cell of the start locked and
# kept from repair: it adds hold buffers only, legalizes them in free
# sites and routes again only the nets whose pins changed.

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

if {![info exists eco_hold_margin]} {
  error "the hold ECO stage needs eco_hold_margin in the level's settings"
}

set clock_tree_built 1
open_corners route
set block [ord::get_db_block]

# Time with the routed wires, extracted as sign-off does, at each corner
proc time_routed {tag} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef $::build_dir/hold_eco_$tag.spef
  write_spef $spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
  read_corner_constraints
}
time_routed before
set setup_before [worst_slack -max -corner $setup_corner]
set hold_before [worst_slack -min -corner $hold_corner]
puts [format "routed: setup %.1f ps at %s, hold %.1f ps at %s" $setup_before $setup_corner $hold_before $hold_corner]
report_corners hold_eco_before

# Each net's pins before the repair, to find the nets that it changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

# Give setup slack above the margin back for power
# Repair left cells in the low and super-low flavours on paths that the
# routed wires leave with slack to spare, and those cost power at every
# clock edge. Each such cell goes to the regular flavour, or a super-low
# one to the low flavour, the cell with the most slack first, and back if
# the slack through it falls under the margin; cells under the margin
# after all swaps go back too. The kit's
# flavours of a cell share one footprint and pin layout, so the routed
# wires stand. Clock cells keep their flavour, since the trees are
# balanced with them.
proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

if {[info exists eco_power_setup_margin]} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(.*)_(SL|L)$} [[$inst getMaster] getName] -> base flavour] || [clock_cell $inst]} {
      continue
    }
    set slower {}
    foreach next_flavour [expr {$flavour eq "SL" ? {R L} : {R}}] {
      set master [[ord::get_db] findMaster ${base}_$next_flavour]
      if {$master ne "NULL"} {
        lappend slower $master
      }
    }
    if {[llength $slower] > 0} {
      lappend candidates [list [output_slack $inst] $inst $slower]
    }
  }

  # swap from the most slack down, a super-low cell to the low flavour where
  # the regular one leaves too little
  set swapped {}
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry slack inst slower
    if {$slack < $eco_power_setup_margin} {
      break
    }
    set master [$inst getMaster]
    foreach next $slower {
      $inst swapMaster $next
      if {[output_slack $inst] >= $eco_power_setup_margin} {
        lappend swapped [list $inst $master]
        break
      }
      $inst swapMaster $master
    }
  }

  # take back swaps that later ones left under the margin
  set taken_back 0
  for {set round 1} {$round <= 3} {incr round} {
    set kept {}
    foreach entry $swapped {
      lassign $entry inst master
      if {[output_slack $inst] < $eco_power_setup_margin} {
        $inst swapMaster $master
        incr taken_back
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
  }
  puts [format "power recovery: %d of %d cells in a slower flavour, %d taken back, setup %.1f ps at %s" \
    [llength $swapped] [llength $candidates] $taken_back [worst_slack -max -corner $setup_corner] $setup_corner]
}

# Lock every cell of the start where it stands and keep it from repair
set start {}
foreach inst [$block getInsts] {
  lappend start [list $inst [$inst getPlacementStatus] [$inst isDoNotTouch]]
  if {[$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
  $inst setDoNotTouch 1
}

# Repair hold up to the margin, without giving up setup
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
detailed_placement
check_placement

# Route again every net whose pins changed, and the new ones
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "hold ECO: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/hold_eco_congestion.rpt
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/hold_eco_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set violations [detailed_route_num_drvs]
puts "router violations: $violations"

# Give the start's cells their own status again
set added [expr {[llength [$block getInsts]] - [llength $start]}]
foreach entry $start {
  lassign $entry inst status kept
  $inst setPlacementStatus $status
  $inst setDoNotTouch $kept
}

# Time the result as before
time_routed after
set setup_after [worst_slack -max -corner $setup_corner]
set hold_after [worst_slack -min -corner $hold_corner]
puts [format "hold ECO: %d cells added, setup %.1f to %.1f ps at %s, hold %.1f to %.1f ps at %s" \
  $added $setup_before $setup_after $setup_corner $hold_before $hold_after $hold_corner]
report_corners hold_eco
set report [open $report_dir/hold_eco.rpt a]
puts $report [format "\nhold ECO: %d cells added, %d nets routed again, router violations %d" $added $rerouted $violations]
puts $report [format "setup %.1f to %.1f ps at %s, hold %.1f to %.1f ps at %s (margin %.1f ps)" \
  $setup_before $setup_after $setup_corner $hold_before $hold_after $hold_corner $eco_hold_margin]
close $report
file delete $build_dir/hold_eco_before.spef $build_dir/hold_eco_after.spef

if {$violations > 0} {
  error "$violations router violations after the hold ECO"
}
save_stage hold_eco
