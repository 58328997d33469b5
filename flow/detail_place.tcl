# Detailed placement

source [file join [file dirname [info script]] settings.tcl]

open_stage scan_stitch

set block [ord::get_db_block]

# Buffer a net's loads by location, one buffer for each square of the
# given span, and return the new buffers
proc buffer_by_location {net span name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_buffer]
  set step [dbu $span]
  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      dict lappend bins [list [expr {[$box xMin] / $step}] [expr {[$box yMin] / $step}]] $iterm
    }
  }
  set buffers {}
  set index 0
  dict for {key pins} $bins {
    set x 0
    set y 0
    foreach iterm $pins {
      set box [[$iterm getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $output
    }
    lappend buffers $buffer
    incr index
  }
  return $buffers
}

# Take the placer's repeaters off the scan enable, keeping their loads
proc enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[enable_loads $output [expr {$inverted ^ [string match INV* $master]}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return $loads
}

set enable_net [[$block findBTerm $scan_enable] getNet]
set loads [enable_loads $enable_net 0]
foreach load $loads {
  lassign $load iterm inverted
  if {$inverted} {
    error "$scan_enable reaches [[$iterm getInst] getName] inverted"
  }
  $iterm connect $enable_net
}

# Build the scan enable tree, leaves first, then a trunk over them, and
# keep it out of later repairs
set leaves [buffer_by_location $enable_net $scan_leaf_span ${scan_enable}_leaf]
set trunks [buffer_by_location $enable_net $scan_trunk_span ${scan_enable}_trunk]
foreach buffer [concat $leaves $trunks] {
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
}
puts "$scan_enable tree: [llength $loads] loads, [llength $leaves] leaf and [llength $trunks] trunk buffers"
connect_supplies

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

check_supplies
report_placement detail_place

save_stage detail_place
