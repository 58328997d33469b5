# Timing at several corners

# The constraints ask for the mean clock arrival without naming a corner,
# which fails once two corners are loaded. That value only sets a hold
# budget, so it is taken at the hold corner, as a sign-off session of that
# corner alone reads it.
proc default_arrival_corner {command code result op} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::mean_clock_arrival] eq ""} {
    return
  }
  if {[info commands ::signoff_mean_arrival] ne ""} {
    rename ::signoff_mean_arrival {}
  }
  rename ::mean_clock_arrival ::signoff_mean_arrival
  proc ::mean_clock_arrival {clock {corner ""}} {
    if {$corner eq ""} {
      set corner $::hold_corner
    }
    return [signoff_mean_arrival $clock $corner]
  }
}

proc read_corner_constraints {} {
  trace add execution source leave default_arrival_corner
  set status [catch {read_constraints} message]
  trace remove execution source leave default_arrival_corner
  if {$status} {
    error $message
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Open a saved stage with the setup and hold corners loaded
proc open_corners {stage} {
  read_db $::build_dir/$stage.odb
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
  set_dont_use $::dont_use
  read_corner_constraints
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::routing_layers -clock $::clock_layers
}

# Read the constraints again against the built tree, so that the port
# budgets count from the registers' mean clock arrival
proc time_against_tree {parasitics} {
  set ::clock_tree_built 1
  estimate_parasitics $parasitics
  read_corner_constraints
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics $parasitics
}

# Earliest and latest clock arrival over each group of clock pins at one
# corner, derates included. A pin falls in the first group it matches.
proc clock_group_arrivals {corner} {
  set ranges {}
  foreach {clock label pattern} $::clock_groups {
    dict set ranges [list $clock $label] {1e30 -1e30 0}
  }
  foreach clock [lsort -unique [lmap {clock label pattern} $::clock_groups {set clock}]] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set name [get_full_name $pin]
      set group ""
      foreach {group_clock label pattern} $::clock_groups {
        if {$group_clock eq $clock && [string match $pattern $name]} {
          set group [list $clock $label]
          break
        }
      }
      sta::redirect_string_begin
      report_arrival -scene $corner -digits 2 $pin
      set text [sta::redirect_string_end]
      if {$group eq "" || ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        continue
      }
      lassign [dict get $ranges $group] low high count
      dict set ranges $group [list [expr {min($low, $early)}] [expr {max($high, $late)}] [incr count]]
    }
  }
  set lines {}
  dict for {group range} $ranges {
    lassign $range low high count
    if {$count > 0} {
      lappend lines [format "%-3s %-9s %-24s %5d pins, arrival %6.1f to %6.1f ps" $corner {*}$group $count $low $high]
    }
  }
  return $lines
}

# Slack and clock figures of each corner, to the log and a report
proc report_corners {stage} {
  set report $::report_dir/$stage.rpt
  set lines {}
  foreach corner $::timing_corners {
    lappend lines [format "%-3s setup WNS %7.1f ps TNS %9.1f ps   hold WNS %7.1f ps TNS %9.1f ps" $corner \
      [worst_slack -max -corner $corner] \
      [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] \
      [total_negative_slack -min -corner $corner]]
  }

  set clock_lines {}
  foreach corner $::timing_corners {
    lappend clock_lines {*}[clock_group_arrivals $corner]
  }

  sta::redirect_file_begin $report
  puts "$::level $stage"
  puts [join $lines "\n"]
  puts ""
  puts [join $clock_lines "\n"]
  puts ""
  report_design_area
  puts ""
  foreach corner $::timing_corners {
    puts "Clocks at $corner"
    report_clock_latency -corner $corner -digits 1 -include_internal_latency
    report_clock_skew -corner $corner -digits 1 -include_internal_latency
    report_clock_skew -hold -corner $corner -digits 1 -include_internal_latency
  }
  puts ""
  puts "Worst setup paths at $::setup_corner"
  report_checks -path_delay max -corner $::setup_corner -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
  puts ""
  puts "Worst hold paths at $::hold_corner"
  report_checks -path_delay min -corner $::hold_corner -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end

  foreach line [concat $lines $clock_lines] {
    puts "$::level $stage: $line"
  }
  puts "report $report"
}
