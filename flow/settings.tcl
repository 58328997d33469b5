# Flow settings

# locate the level
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set build_dir $build_root/$level
set report_dir $build_dir/reports
set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC)
file mkdir $build_dir $report_dir

source $flow_dir/die_plan.cfg.tcl
source $flow_dir/$level.cfg.tcl

# Read the tools' own hooks, which the make include names
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

set_thread_count $::env(THREADS)

# Liberty files of one corner, every threshold flavour
proc corner_libraries {corner} {
  set tag [string toupper $corner]
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt $::vt_flavors {
    lappend files \
      $dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
      $dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
      $dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  if {$::role eq "top"} {
    lappend files $dir/$::sram.lib
    lappend files $::partition_views/${::partition}_$corner.lib
  }
  return $files
}

proc read_physical_libraries {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavors {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$::role eq "top"} {
    read_lef $::platform_dir/lef/$::sram.lef
    read_lef $::partition_views/$::partition.lef
  }
}

proc read_timing_libraries {corner} {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  set_dont_use $::dont_use
}

# Every object query in the SDC is watched while it is read. A query that
# matches nothing stops the flow, since its constraint would silently drop.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  set ::unmatched {}
  foreach query $queries {
    rename ::$query ::watched_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [watched_QUERY {*}$args]
      if {[llength $found] == 0} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $::sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::watched_$query ::$query
  }
  if {$status} {
    error $message
  }
  if {[llength $::unmatched] > 0} {
    foreach query $::unmatched {
      puts "constraint matches nothing: $query"
    }
    error "[llength $::unmatched] constraint queries in $::sdc_file match nothing"
  }

  source $::platform_dir/setRC.tcl
}

# Join every supply pin to its net
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Stop on a supply pin without a net, or a grid in pieces
proc check_supplies {args} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are unconnected, such as [lindex $open 0]"
  }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
  puts "every supply pin is connected"
}

# Whether a late path with a finite slack ends at a pin. A block pin
# whose hold side is false is listed by check_setup even so. Slacks are
# in seconds here, and an unconstrained end has an infinite one.
proc has_late_bound {pin} {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {[llength $pins] == 0} {
    return 0
  }
  foreach end [find_timing_paths -to $pins -path_delay max] {
    if {abs([$end slack]) < 1.0} {
      return 1
    }
  }
  return 0
}

# Stop on an endpoint that no constraint reaches, other than the pins
# that match the given patterns
proc check_constrained {{ignored {}}} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set found [sta::redirect_string_end]
  set open {}
  foreach line [split $found "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      continue
    }
    set skip 0
    foreach pattern $ignored {
      if {[string match $pattern $pin]} {
        set skip 1
      }
    }
    if {!$skip && ![has_late_bound $pin]} {
      lappend open $pin
    }
  }
  if {[llength $open] > 0} {
    puts "unconstrained: [lrange $open 0 19]"
    error "[llength $open] endpoints are unconstrained"
  }
  puts "every endpoint is constrained[expr {[llength $ignored] ? " but $ignored" : ""}]"
}

# Open the database of an earlier stage
proc open_stage {stage} {
  read_db $::build_dir/$stage.odb
  read_timing_libraries $::placement_corner
  read_constraints
  set_routing_layers -signal $::routing_layers
}

# Save the database, and a DEF for the open tools
proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  puts "saved $::build_dir/$stage.odb"
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Placed timing at the placement corner, with the quadrant-offset loop
proc report_placement {stage} {
  estimate_parasitics -placement
  set report $::report_dir/$stage.rpt
  set block [ord::get_db_block]

  set cells 0
  set slvt 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master getName] ne $::tap_cell} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set free_area [expr {$free_area - [microns [$box dx]] * [microns [$box dy]]}]
    }
  }
  set utilization [expr {100.0 * $cell_area / $free_area}]
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

  sta::redirect_file_begin $report
  puts "$::level $stage at $::placement_corner"
  puts [format "cells %d without taps, SLVT %.1f%%, cell area %.1f um2 with taps, utilization %.1f%% of the free core" \
    $cells [expr {100.0 * $slvt / $cells}] $cell_area $utilization]
  puts [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]
  puts ""
  puts "Quadrant-offset loop"
  if {$::role eq "partition"} {
    report_checks -path_delay max -to [get_ports $::loop_from] -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay max -from [get_ports $::loop_to] -format full_clock_expanded -fields {slew cap fanout} -digits 1
  } else {
    for {set lane 0} {$lane < $::lane_count} {incr lane} {
      report_checks -path_delay max -through [get_pins $::loop_from] \
        -through [get_pins [format $::loop_to $lane]] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
  }
  puts ""
  puts "Worst paths"
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  puts [format "%s %s: WNS %.1f ps, TNS %.1f ps, utilization %.1f%%, SLVT %.1f%%, report %s" \
    $::level $stage $wns $tns $utilization [expr {100.0 * $slvt / $cells}] $report]
}
