# Clock tree insertion and skew

# Run the body under catch, so that an error ends in a FAIL line
if {![info exists ::guarded]} {
  set ::guarded 1
  if {[catch {source [info script]} message]} {
    puts "FAIL  $message"
    puts "FAIL  clock tree check did not run"
    exit 1
  }
  exit 0
}

set root_dir [file dirname [file dirname [file normalize [info script]]]]
cd $root_dir

set failures 0
proc verdict {passed text} {
  if {$passed} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc stop {text} {
  puts "FAIL  $text"
  puts "FAIL  clock tree check did not run"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "environment variable $name is not set"
  }
  return $default
}

proc readable {file} {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
  return $file
}

# Check the inputs
set level [setting LEVEL]
set corner [setting CORNER ss]
set platform_dir [setting PLATFORM_DIR]
set sdc [readable [setting SDC $root_dir/flow/constraints/$level.func.sdc]]
set lane_netlist [readable [setting LANE_NETLIST]]
set lane_spef [readable [setting LANE_SPEF]]
if {$level eq "bcr_top"} {
  set top_netlist [readable [setting TOP_NETLIST]]
  set top_spef [readable [setting TOP_SPEF]]
} elseif {$level ne "bcr_lane"} {
  stop "LEVEL must be bcr_lane or bcr_top"
}

# Read the corner's libraries
set tag [string toupper $corner]
foreach vt {R L SL} {
  foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                  OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${tag}_nldm_220123.lib] {
    read_liberty [readable $platform_dir/lib/NLDM/asap7sc7p5t_$name]
  }
}

# Link flat, each partition by its own netlist and parasitics
if {$level eq "bcr_top"} {
  read_liberty [readable $platform_dir/lib/NLDM/fakeregfile_128x64.lib]
  read_verilog $top_netlist
}
read_verilog $lane_netlist
link_design $level
set lanes {}
if {$level eq "bcr_top"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "bcr_lane"} {
      lappend lanes [get_full_name $cell]
    }
  }
  if {[llength $lanes] != 4} {
    stop "found [llength $lanes] partitions in $top_netlist"
  }
  read_spef $top_spef
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
} else {
  read_spef $lane_spef
}

# Read the constraints without their driving cells, so that insertion
# counts from the clock pins and not from the driver in front of them
set work_dir [setting CHECK_DIR $root_dir/build/checks]
file mkdir $work_dir
set source [open $sdc]
set kept {}
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
close $source
set sdc_copy $work_dir/clock_tree_${level}_$corner.sdc
set copy [open $sdc_copy w]
puts $copy [join $kept "\n"]
close $copy
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
puts "$level at $corner, propagated clocks, late arrivals from the clock pins with the constraints' derates"
report_parasitic_annotation

# A spare flop (specification, Spare cells) is left out while its clock
# pin is driven by a tie cell; one whose clock is neither tied nor on a
# clock stops the check
proc tie_driven {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![string match TIE* [get_property [$driver instance] ref_name]]} {
      return 0
    }
    set tied 1
  }
  return [info exists tied]
}

# Collect the latest rising arrival at each register's clock pin, by
# clock, as {pin arrival cell}
set arrivals [dict create]
set spares_tied 0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [$pin instance]
  if {[string match ICG* [get_property $inst ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 && [string match spare_* [get_name $inst]]} {
    if {![tie_driven $pin]} {
      stop "[get_full_name $pin]: a spare flop's clock is neither on a clock nor tied"
    }
    incr spares_tied
    continue
  }
  if {[llength $clocks] != 1} {
    stop "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stop "no arrival at [get_full_name $pin]"
  }
  dict lappend arrivals [get_name [lindex $clocks 0]] [list [get_full_name $pin] $arrival [get_property $inst ref_name]]
}

puts "spare flops left out with their clock tied: $spares_tied"

# Range of arrivals, as {earliest latest earliest_pin latest_pin}
proc spread {sinks} {
  set sorted [lsort -real -index 1 $sinks]
  return [list [lindex $sorted 0 1] [lindex $sorted end 1] [lindex $sorted 0 0] [lindex $sorted end 0]]
}

proc judge_group {label sinks insertion_limit {skew_limit ""}} {
  if {[llength $sinks] == 0} {
    verdict 0 "$label: no registers found"
    return
  }
  lassign [spread $sinks] earliest latest first last
  verdict [expr {$latest <= $insertion_limit}] \
    [format "%s: %d registers, insertion %.1f to %.1f ps, at most %.0f ps (latest %s)" \
      $label [llength $sinks] $earliest $latest $insertion_limit $last]
  if {$skew_limit ne ""} {
    verdict [expr {$latest - $earliest <= $skew_limit}] \
      [format "%s: skew %.1f ps, at most %.0f ps (earliest %s)" $label [expr {$latest - $earliest}] $skew_limit $first]
  }
}

if {$level eq "bcr_lane"} {
  # Partition: each tree from its own pin
  foreach clock {lane_clk core_clk} {
    if {![dict exists $arrivals $clock]} {
      stop "no register is clocked by $clock"
    }
  }
  judge_group "lane_clk inside the partition" [dict get $arrivals lane_clk] 350 80
  judge_group "core_clk inside the partition" [dict get $arrivals core_clk] 180
  lassign [spread [dict get $arrivals core_clk]] earliest latest
  puts [format "core_clk skew inside the partition %.1f ps, a part of the 100 ps across top and partitions" \
    [expr {$latest - $earliest}]]
} else {
  # Top: core_clk from the corner pin to every register, the FEC output
  # registers apart
  if {![dict exists $arrivals core_clk]} {
    stop "no register is clocked by core_clk"
  }
  set fec_registers {}
  foreach cell [get_fanin -to [get_ports fec_*] -startpoints_only -only_cells] {
    lappend fec_registers [get_full_name $cell]
  }
  set fec {}
  set other {}
  foreach sink [dict get $arrivals core_clk] {
    set cell [file dirname [lindex $sink 0]]
    if {$cell in $fec_registers} {
      lappend fec $sink
    } else {
      lappend other $sink
    }
  }
  if {[llength $fec] != [llength $fec_registers]} {
    stop "[llength $fec_registers] registers drive fec_*, [llength $fec] of them clocked by core_clk"
  }
  judge_group "core_clk, every register" [dict get $arrivals core_clk] 600 100
  judge_group "core_clk, FEC output registers" $fec 280
  judge_group "core_clk, other registers" $other 380

  # SRAM clock pins count as registers, since they hang on the register tree
  set srams {}
  foreach sink [dict get $arrivals core_clk] {
    if {[lindex $sink 2] eq "fakeregfile_128x64"} {
      lappend srams $sink
    }
  }
  if {[llength $srams] > 0} {
    lassign [spread $srams] earliest latest
    puts [format "SRAM clock pins: %d, %.1f to %.1f ps" [llength $srams] $earliest $latest]
    # Each SRAM clock pin, the write pins too (they time no register, so
    # the registers above leave them out), with the buffer that drives it,
    # the cell in front of that buffer (the pin's own clock gate, where it
    # has one), its arrival and its latest rising slew
    foreach inst [lsort [lmap cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {get_full_name $cell}]] {
      foreach name {rclk wclk} {
        set pin [get_pins $inst/$name]
        set buffer [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        set front ""
        if {$buffer ne ""} {
          set input [lindex [get_pins -of_objects [$buffer instance] -filter "direction == input"] 0]
          set front [lindex [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
        }
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        if {$buffer eq "" || $front eq "" || ![string is double -strict $slew] || ![string is double -strict $arrival]} {
          verdict 0 "$inst/$name: no buffer, cell in front of it, arrival or slew found"
          continue
        }
        puts [format "  %s/%s: %.1f ps, slew %.1f ps, buffer %s (%s), fed by %s (%s)" $inst $name \
          $arrival $slew [get_full_name [$buffer instance]] [get_property [$buffer instance] ref_name] \
          [get_full_name [$front instance]] [get_property [$front instance] ref_name]]
      }
    }
  } else {
    verdict 0 "no SRAM clock pin is clocked by core_clk"
  }

  # The FEC output slack at this corner, against the output budget
  set fec_path [find_timing_paths -path_delay max -to [get_ports fec_*]]
  if {[llength $fec_path] == 0} {
    verdict 0 "no timed path ends at the fec_* outputs"
  } else {
    set path [lindex $fec_path 0]
    puts [format "FEC output slack at %s: %.1f ps (%s to %s)" $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }

  # Each partition's share of the core tree and its lane tree
  foreach lane $lanes {
    set own {}
    foreach sink [dict get $arrivals core_clk] {
      if {[string match $lane/* [lindex $sink 0]]} {
        lappend own $sink
      }
    }
    lassign [spread $own] earliest latest
    puts [format "%s: core_clk %.1f to %.1f ps over %d registers" $lane $earliest $latest [llength $own]]
    set number [string range $lane end end]
    if {![dict exists $arrivals lane_clk$number]} {
      verdict 0 "$lane: no register is clocked by lane_clk$number"
      continue
    }
    judge_group "$lane, lane_clk$number from its port" [dict get $arrivals lane_clk$number] 350 80
  }
}

if {$failures > 0} {
  puts "FAIL  clock tree check of $level at $corner: $failures failed"
  exit 1
}
puts "PASS  clock tree check of $level at $corner"
exit 0
