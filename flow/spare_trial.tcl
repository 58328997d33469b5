# Timed trial of a spare at the reach limit

source [file join [file dirname [info script]] settings.tcl]

set reach [expr {[info exists ::env(TRIAL_REACH)] ? $::env(TRIAL_REACH) : 20.0}]
set report $::env(TRIAL_REPORT)

# Time the spare layout at the setup corner, as extracted
read_db $build_dir/final.odb
read_timing_libraries $setup_corner
set clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
set_routing_layers -signal $routing_layers -clock $clock_layers

# Take the worst register endpoint that has a spare buffer between 18
# and 20 um away
set block [ord::get_db_block]
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set buffers {}
foreach inst [$block getInsts] {
  if {[string match spare_*_buf2 [$inst getName]]} {
    lappend buffers $inst
  }
}
set end ""
set spare ""
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  set name [get_full_name [$path pin]]
  if {[string first / $name] < 0} {
    continue
  }
  set end_inst [$block findInst [file dirname $name]]
  lassign [centre $end_inst] end_x end_y
  foreach inst $buffers {
    lassign [centre $inst] x y
    set distance [microns [expr {abs($x - $end_x) + abs($y - $end_y)}]]
    if {$distance <= $reach && $distance >= $reach - 2.0} {
      set end $name
      set spare $inst
      set spare_distance $distance
      break
    }
  }
  if {$spare ne ""} {
    break
  }
}
if {$spare eq ""} {
  error "no register endpoint among the worst 50 has a spare buffer between [expr {$reach - 2.0}] and $reach um"
}
set end_pin [file tail $end]
set end_iterm [$end_inst findITerm $end_pin]

proc end_slack {pin} {
  set worst ""
  foreach path [find_timing_paths -to [get_pins $pin] -path_delay max] {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set before [end_slack $end]

# Put the spare into the endpoint's input net, route and extract again
global_route -start_incremental
set data_net [$end_iterm getNet]
$spare setDoNotTouch 0
$end_inst setDoNotTouch 0
$data_net setDoNotTouch 0
[[$spare findITerm A] getNet] setDoNotTouch 0
set spare_in [$spare findITerm A]
set spare_out [$spare findITerm Y]
$spare_in disconnect
$end_iterm disconnect
$spare_in connect $data_net
set trial_net [odb::dbNet_create $block spare_trial_net]
$spare_out connect $trial_net
$end_iterm connect $trial_net
foreach net [list $data_net $trial_net] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set after [end_slack $end]

set lines [list \
  [format "%s: trial endpoint %s, setup slack %.1f ps at %s" $level $end $before $setup_corner] \
  [format "%s: through %s (%s), %.2f um away: setup slack %.1f ps, cost %.1f ps" $level [$spare getName] \
    [[$spare getMaster] getName] $spare_distance $after [expr {$before - $after}]]]
set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
