# Hand-off timing

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
set handoff_dir $::env(HANDOFF_DIR)
set report $handoff_dir/reports/timing_${level}_${mode}_$corner.rpt
file mkdir [file dirname $report]

# Time the routed level with the hand-off parasitics of this corner
set spef $handoff_dir/spef/${level}_$corner.spef
read_db $build_dir/final.odb
read_timing_libraries $corner
read_spef $spef
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Read the parasitics again, since the constraints' loads came after them
read_spef $spef

# Group the ports into buses, clock ports aside
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buses [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [get_property $port direction] ni {input output}} {
    continue
  }
  regsub {\[\d+\]$} $name {} bus
  dict lappend buses [list $bus [get_property $port direction]] $port
}

# Worst path of one side through a bus, as {slack clock budget}. The
# budget is the external delay or the bound of a set_max_delay.
proc port_path {ports direction side} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  sta::redirect_string_begin
  report_checks $option $ports -path_delay $side -group_path_count 1 -format full -digits 1
  set text [sta::redirect_string_end]
  set worst {}
  foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
    if {![regexp {(-?[\d.]+)\s+slack \((MET|VIOLATED)} $block -> slack]} {
      continue
    }
    set clock "-"
    if {$direction eq "input"} {
      regexp {input port clocked by (\S+)\)} $block -> clock
    } else {
      regexp {output port clocked by (\S+)\)} $block -> clock
    }
    set budget "-"
    if {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+(max_delay|min_delay)} $block -> delay kind]} {
      set budget "$kind $delay"
    } elseif {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+[v^]?\s*input external delay} $block -> delay]} {
      set budget $delay
    } elseif {[regexp {(-?[\d.]+)\s+-?[\d.]+\s+[v^]?\s*output external delay} $block -> delay]} {
      # The report counts an output delay off the required time
      set budget [format %.1f [expr {$delay == 0 ? 0.0 : -$delay}]]
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $clock $budget]
    }
  }
  if {$worst eq ""} {
    return {- - -}
  }
  return $worst
}

# Slack in ps from the timer's seconds
proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Write the report
sta::redirect_file_begin $report
puts "$level $mode at $corner"
puts [format "setup WNS %s ps TNS %s ps, %d failing endpoints" \
  [ps [sta::worst_slack_cmd max]] [ps [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max]]
puts [format "hold WNS %s ps TNS %s ps, %d failing endpoints" \
  [ps [sta::worst_slack_cmd min]] [ps [sta::total_negative_slack_cmd min]] [sta::endpoint_violation_count min]]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts [format "mean clock arrival %s %.1f ps" $clock [mean_clock_arrival $clock]]
}
puts ""
puts "Port budgets, worst path of each bus (ps)"
puts [format "%-20s %4s %-6s %-10s %16s %8s %16s %8s" port bits dir clock "late budget" setup "early budget" hold]
foreach key [lsort [dict keys $buses]] {
  lassign $key bus direction
  set ports [dict get $buses $key]
  lassign [port_path $ports $direction max] setup late_clock late_budget
  lassign [port_path $ports $direction min] hold early_clock early_budget
  set clock [expr {$late_clock ne "-" ? $late_clock : $early_clock}]
  puts [format "%-20s %4d %-6s %-10s %16s %8s %16s %8s" $bus [llength $ports] $direction $clock $late_budget $setup $early_budget $hold]
}
puts ""
puts "Worst setup paths"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts ""
puts "Worst hold paths"
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts ""
puts "Limits"
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

puts "wrote $report"
