# Clock trees

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

open_corners detail_place
estimate_parasitics -placement
set block [ord::get_db_block]

# Rename what the SPEF of the final layout cannot name back. An index
# inside a name (scan_in[0]_buffer) is read as a bus bit, and the nodes of
# a net named like an instance are read as that instance's pins, so
# sign-off would time those nets without their wires.
proc spef_safe {name} {
  if {[regexp {^[^\\]*\[\d+\]\S} $name]} {
    return [regsub -all {\[(\d+)\]} $name {_\1}]
  }
  return $name
}

set renamed 0
set instance_names {}
foreach inst [$block getInsts] {
  set name [spef_safe [$inst getName]]
  if {$name ne [$inst getName]} {
    $inst rename $name
    incr renamed
  }
  dict set instance_names $name 1
}
foreach net [$block getNets] {
  set name [spef_safe [$net getName]]
  if {[dict exists $instance_names $name]} {
    set name ${name}_net
  }
  if {$name ne [$net getName]} {
    $net rename $name
    incr renamed
  }
}
puts "renamed $renamed instances and nets for the SPEF"

# Take the SRAM clock pins off their nets at the top. The tree builder
# would give them a macro tree of their own, clocked well ahead of the
# registers, so they are hung on the register tree afterwards. A pin
# behind a clock gate of its own keeps its gate, whose clock input is
# taken off instead and hung on the register tree with it.
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [$driver getInst]
  }
  return ""
}

set sram_clocks {}
set sram_gates {}
if {$role eq "top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
      continue
    }
    foreach pin $sram_clock_pins {
      set iterm [$inst findITerm $pin]
      set gate [clock_gate_of $iterm]
      if {$gate ne ""} {
        [$gate findITerm CLK] disconnect
        lappend sram_gates [list $gate $iterm]
      } else {
        lappend sram_clocks $iterm
        $iterm disconnect
      }
    }
  }
  puts "took [llength $sram_clocks] SRAM clock pins and [llength $sram_gates] SRAM clock gates off the clock"
}

# Give the clock gates the masters that the release's settings name, of
# the same footprint: a faster flavour shortens every gated branch, and
# with it the insertion that the tree balances the free branches to
if {[info exists clock_gate_masters]} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $clock_gate_masters $name]} {
      continue
    }
    set master [[ord::get_db] findMaster [dict get $clock_gate_masters $name]]
    if {$master eq "NULL"} {
      error "no cell [dict get $clock_gate_masters $name] for the clock gates"
    }
    if {[$master getWidth] != [[$inst getMaster] getWidth]} {
      error "[$master getName] is not as wide as $name"
    }
    $inst swapMaster $master
    incr swapped
  }
  puts "gave $swapped clock gates their release's masters"
}

# Ask for some registers ahead of the rest of their tree, as skew that the
# tree builds in. At the top the FEC output registers count their clock
# into the output budget, which caps their insertion below what the
# partitions' own trees make the rest of core_clk take.
set built_in_skew 0
foreach {pattern advance} $clock_advances {
  set_clock_latency [expr {-$advance}] [get_pins $pattern/CLK]
  set built_in_skew 1
}

# Build the trees, bounded in skew where the tools' hook can
if {[info commands build_clock_tree] ne ""} {
  build_clock_tree $clock_max_skew $built_in_skew
} else {
  clock_tree_synthesis
}
report_cts

# Take the non-default rule off clock nets of a few microns, such as the
# lane clocks between their ports and the partitions at the top. The
# double spacing gains nothing there, and beside the lane reset it
# overflowed the south gap.
set unruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < [dbu $short_clock_net]} {
    $net setNonDefaultRule NULL
    incr unruled
  }
}
puts "took the non-default rule off $unruled short clock nets"

# Hang each SRAM's clock pins on a buffer of their own, fed from the net
# that feeds the nearest leaf of the register tree, so that they are
# clocked with the registers. The leaf itself would not carry their load.
# Only leaves on no clock gate's branch count, since an SRAM there would
# run on that bank's enable.
proc gated_net {net} {
  if {[dict exists $::gated_nets $net]} {
    return [dict get $::gated_nets $net]
  }
  set gated 0
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
    } elseif {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set gated [gated_net [$input getNet]]
    }
  }
  dict set ::gated_nets $net $gated
  return $gated
}

proc nearest_leaf_driver {iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach pin [all_registers -clock $::sram_clock -clock_pins] {
    set register [sta::sta_to_db_pin $pin]
    if {[[[$register getInst] getMaster] isBlock]} {
      continue
    }
    set driver [[$register getNet] getFirstOutput]
    if {$driver eq "NULL" || [gated_net [$register getNet]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  return $best
}

set gated_nets {}
if {[llength $sram_clocks] + [llength $sram_gates] > 0} {
  set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
}
if {[llength $sram_clocks] > 0} {
  set pins_of {}
  foreach iterm $sram_clocks {
    dict lappend pins_of [[$iterm getInst] getName] $iterm
  }
  dict for {sram_name pins} $pins_of {
    set leaf [nearest_leaf_driver [lindex $pins 0]]
    set feed [[$leaf findITerm A] getNet]
    set name sram_[string map {. _} $sram_name]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
    lassign [[lindex $pins 0] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    puts "$sram_name clocked by clkbuf_$name beside [$leaf getName]"
  }
}

# A gated SRAM pin gets a buffer between its gate and the pin, beside the
# pin. The gate's clock is taken from the nearest ungated leaf or a net
# above it, whichever brings the pin closest to the registers' median
# arrival, because the gate and its buffer add more than a tree level's
# delay and the nearest leaf can be late.
proc pin_arrival {name} {
  estimate_parasitics -placement
  return [get_property [get_pins $name] arrival_max_rise]
}

# Nets of the tree from a leaf upwards, while their driver stays within
# reach of the pin, so that the gate's clock wire stays short
proc tree_nets_above {leaf iterm} {
  lassign [$iterm getAvgXY] found x y
  set nets [list [[$leaf findITerm Y] getNet]]
  set inst $leaf
  for {set level 0} {$level < 4} {incr level} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > [dbu $::sram_gate_reach]} {
      break
    }
    lappend nets [$input getNet]
    set inst [$driver getInst]
  }
  return $nets
}

if {[llength $sram_gates] > 0} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock $sram_clock -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set sram_target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "SRAM clock pins aimed at %.1f ps, the median of %d registers" $sram_target [llength $arrivals]]
}

foreach entry $sram_gates {
  lassign $entry gate iterm
  set gated [$iterm getNet]
  set name sram_[string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $gated setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # try the leaf's net and the nets above it, against the registers' median
  set leaf [nearest_leaf_driver $iterm]
  set target $sram_target
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set best ""
  foreach candidate [tree_nets_above $leaf $iterm] {
    [$gate findITerm CLK] connect $candidate
    set arrival [pin_arrival $pin]
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $candidate $miss $arrival]
    }
    [$gate findITerm CLK] disconnect
  }
  [$gate findITerm CLK] connect [lindex $best 0]
  puts [format "%s clocked by %s and clkbuf_%s from %s, %.1f ps against %.1f ps at %s" $pin [$gate getName] \
    $name [[lindex $best 0] getName] [lindex $best 2] $target [$leaf getName]]
}

if {[llength $sram_clocks] + [llength $sram_gates] > 0} {
  connect_supplies
  detailed_placement
}

# Time the ports from the built tree
time_against_tree -placement
report_corners cts_tree

# Repair setup and hold at both corners, then legalize
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_corners cts
save_stage cts
