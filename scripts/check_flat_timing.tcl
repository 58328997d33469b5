# Flat timing across the hierarchy

# Run the body under catch, so that an error ends in a FAIL line
if {![info exists ::guarded]} {
  set ::guarded 1
  if {[catch {source [info script]} message]} {
    puts "FAIL  $message"
    puts "FAIL  flat timing check did not run"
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
  puts "FAIL  flat timing check did not run"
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
set corner [setting CORNER]
set mode [setting MODE func]
set platform_dir [setting PLATFORM_DIR]
set top_netlist [readable [setting TOP_NETLIST]]
set lane_netlist [readable [setting LANE_NETLIST]]
set top_spef [readable [setting TOP_SPEF]]
set lane_spef [readable [setting LANE_SPEF]]
set top_sdc [readable [setting SDC $root_dir/flow/constraints/bcr_top.$mode.sdc]]
set lane_sdc [readable [setting LANE_SDC $root_dir/flow/constraints/bcr_lane.$mode.sdc]]
set work_dir [setting CHECK_DIR $root_dir/build/checks]
file mkdir $work_dir
set report [setting REPORT $work_dir/flat_timing_${mode}_$corner.rpt]

# Read the libraries of this session's one corner
set tag [string toupper $corner]
foreach vt {R L SL} {
  foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                  OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${tag}_nldm_220123.lib] {
    read_liberty [readable $platform_dir/lib/NLDM/asap7sc7p5t_$name]
  }
}
read_liberty [readable $platform_dir/lib/NLDM/fakeregfile_128x64.lib]

# Link both netlists flat, each partition with its own parasitics
read_verilog $top_netlist
read_verilog $lane_netlist
link_design bcr_top
set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "bcr_lane"} {
    lappend lanes [get_full_name $cell]
  }
}
if {[llength $lanes] != 4} {
  stop "found [llength $lanes] partitions in $top_netlist"
}
proc read_level_parasitics {} {
  read_spef $::top_spef
  foreach lane $::lanes {
    read_spef -path $lane $::lane_spef
  }
}
read_level_parasitics

# Read the top's constraints, timed on the built trees
set ::clock_tree_built 1
read_sdc $top_sdc

# Apply each partition's own exceptions, with the partition as the
# current instance. Those that name a port are left out, since the top's
# constraints bound the same paths from the top's ports.
proc partition_exceptions {file} {
  set found {}
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {[regexp {^source\s+(\S+)} $line -> inner]} {
      lappend found {*}[partition_exceptions [readable $inner]]
    } elseif {[regexp {^(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\M} $line]} {
      if {![string match *get_ports* $line]} {
        lappend found $line
      }
    }
  }
  close $source
  return $found
}
set exceptions [partition_exceptions $lane_sdc]
foreach lane $lanes {
  set clock_names [list {get_clocks lane_clk]} "get_clocks lane_clk[string index $lane end]\]"]
  current_instance $lane
  foreach line $exceptions {
    eval [string map $clock_names $line]
  }
  current_instance
}
puts "$mode at $corner: [llength $exceptions] exceptions of each partition's own constraints applied to [join $lanes {, }]"

# Read the parasitics again, since the constraints' loads came after
# them. The top's alone would leave the nets across the partitions' pins
# partly annotated.
read_level_parasitics
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Measure setup and hold slack
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop "no slack was found ($value): the design may be unconstrained"
  }
}

# Time the quadrant-offset loop, from every partition's jump flops to
# each partition's offset input
set loop {}
foreach lane $lanes {
  set ends [find_timing_paths -through [get_pins u_lane*/trk_jump*] -through [get_pins $lane/trk_qoffset*] -path_delay max]
  if {[llength $ends] == 0} {
    stop "no quadrant-offset loop path reaches $lane"
  }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  lappend loop [list $lane $slack]
}

# Slack at the endpoints that WATCH_ENDS names, such as a decision that
# must close in one cycle
set watched {}
if {[info exists ::env(WATCH_ENDS)]} {
  foreach pattern $::env(WATCH_ENDS) {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      stop "no pin matches $pattern"
    }
    set slacks {}
    foreach side {max min} {
      set ends [find_timing_paths -to $pins -path_delay $side]
      if {[llength $ends] == 0} {
        stop "no timed path ends at $pattern"
      }
      lappend slacks [sta::time_sta_ui [[lindex $ends 0] slack]]
    }
    lappend watched [list $pattern {*}$slacks]
  }
}

# Write the paths
sta::redirect_file_begin $report
puts "Flat timing, $mode at $corner"
puts [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
puts ""
puts "Quadrant-offset loop"
foreach lane $lanes {
  report_checks -path_delay max -through [get_pins u_lane*/trk_jump*] -through [get_pins $lane/trk_qoffset*] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
foreach entry $watched {
  puts ""
  puts "Watched endpoint [lindex $entry 0]"
  report_checks -path_delay max -to [get_pins [lindex $entry 0]] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
puts ""
puts "Worst setup paths"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
puts ""
puts "Worst hold paths"
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
sta::redirect_file_end
puts "paths in $report"

foreach entry $loop {
  lassign $entry lane slack
  verdict [expr {$slack >= 0}] [format "quadrant-offset loop into %s: slack %.1f ps" $lane $slack]
}
foreach entry $watched {
  lassign $entry pattern setup hold
  verdict [expr {$setup >= 0 && $hold >= 0}] [format "%s: setup slack %.1f ps, hold slack %.1f ps" $pattern $setup $hold]
}
verdict [expr {$setup_wns >= 0}] [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
verdict [expr {$hold_wns >= 0}] [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

if {$failures > 0} {
  puts "FAIL  flat timing of bcr_top, $mode at $corner: $failures failed"
  exit 1
}
puts "PASS  flat timing of bcr_top, $mode at $corner"
exit 0
