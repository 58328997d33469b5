# Gray pointer delay and skew

# Run the body under catch, so that an error ends in a FAIL line
if {![info exists ::guarded]} {
  set ::guarded 1
  if {[catch {source [info script]} message]} {
    puts "FAIL  $message"
    puts "FAIL  Gray pointer check did not run"
    exit 1
  }
  exit 0
}

set root_dir [file dirname [file dirname [file normalize [info script]]]]
cd $root_dir

set delay_limit 700.0
set skew_limit 150.0

set failures 0
proc verdict {passed text} {
  if {$passed} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Stop with a FAIL line, since a check that cannot run must not pass
proc stop {text} {
  puts "FAIL  $text"
  puts "FAIL  Gray pointer check did not run"
  exit 1
}

# Check the inputs
foreach name {LEVEL DEF SDC PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is not set"
  }
}
set level $::env(LEVEL)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "$root_dir/build"}]
set platform_dir $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [list $::env(DEF) $::env(SDC) $root_dir/flow/$level.cfg.tcl] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {$spef ne "" && ![file readable $spef]} {
  stop "cannot read $spef"
}
source $root_dir/flow/die_plan.cfg.tcl
source $root_dir/flow/$level.cfg.tcl

# Each bus runs from its launch registers, bit N named FROM[N], to the
# first stage of its synchronizer, bit N named TO[N].
if {$role eq "partition"} {
  set buses {
    {{write pointer} u_lane_rx.write_gray u_lane_deskew.u_write_sync.stage1}
    {{read pointer} u_lane_deskew.read_gray u_lane_rx.u_read_sync.stage1}
    {{overflow count} u_lane_rx.overflow_gray u_lane_deskew.u_overflow_sync.stage1}
  }
} else {
  set buses {}
}

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$role eq "top"} {
  foreach lef [list $platform_dir/lef/$sram.lef $partition_views/$partition.lef] {
    if {![file readable $lef]} {
      stop "cannot read $lef"
    }
    read_lef $lef
  }
}
puts "reading $::env(DEF)"
read_def $::env(DEF)
set block [ord::get_db_block]

# Read the corner's libraries
set tag [string toupper $corner]
set libraries {}
foreach vt $vt_flavors {
  foreach pattern [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                     OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                     SEQ_${vt}VT_${tag}_nldm_220123.lib] {
    lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_$pattern
  }
}
if {$role eq "top"} {
  lappend libraries $platform_dir/lib/NLDM/$sram.lib $partition_views/${partition}_$corner.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "cannot read $library"
  }
  read_liberty $library
}

# Find the clock trees and the routing. A clock port whose net drives a
# buffer or inverter has a tree.
set trees {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {![string match *clk* $name] || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CLKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend trees $name
      break
    }
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && $spef eq ""} {
  stop "the layout is routed, so its extracted SPEF must be given"
}
if {$spef ne "" && [llength $trees] == 0} {
  stop "parasitics were given for a layout without a clock tree"
}
if {[llength $trees] > 0} {
  set ::clock_tree_built 1
}

# Read the constraints, and propagate every clock that has a tree
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_name $source] in $trees} {
      set_propagated_clock $clock
    }
  }
}

# Read the extracted parasitics, or estimate them before routing
if {$spef ne ""} {
  puts "reading $spef"
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "$level at $corner, parasitics $parasitics"

# Drivers that the SPEF leaves wholly or partly without parasitics
set unannotated {}
if {$spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  foreach line [split $listing "\n"] {
    if {[regexp {^ (\S+)$} $line -> pin]} {
      lappend unannotated [string map {\\ {}} $pin]
    }
  }
  puts "[llength $unannotated] drivers in the design lack some parasitics"
}
puts "clocks with a tree, propagated: [expr {[llength $trees] ? [join $trees {, }] : {none yet, ideal}}]"

# Latest arrival of the rising clock edge at a register's clock pin, 0 for an ideal clock
proc clock_arrival {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    stop "[get_full_name $pin] has [llength $clocks] clocks"
  }
  if {![get_property [lindex $clocks 0] is_propagated]} {
    return 0.0
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Registers of a bus by bit: NAME[N], with an optional $ suffix that
# synthesis adds. Names are matched here, since dbSta and OpenSTA read
# brackets in patterns differently.
proc bus_registers {base} {
  set found [dict create]
  set pattern "^[regsub -all {[.$\[\]]} $base {\\&}]\\\[(\\d+)\\\](\\$.*)?\$"
  foreach cell [get_cells -quiet "$base*"] {
    if {[regexp $pattern [get_full_name $cell] -> bit]} {
      dict lappend found $bit $cell
    }
  }
  return $found
}

# Measure each bus: the latest arrival at the first stage's data pin less
# the launch clock, and the spread of each bit's change against its
# capture clock. Pin arrivals leave out the launch edge's offset, which a
# path between unrelated clocks would carry.
foreach bus $buses {
  lassign $bus label from to
  set launches [bus_registers $from]
  set captures [bus_registers $to]
  set bits [lsort -integer [dict keys $launches]]
  if {[llength $bits] < 2 || [dict size $captures] != [llength $bits]} {
    verdict 0 "$label: [llength $bits] bits at $from, [dict size $captures] at $to"
    continue
  }
  puts "$label: $from to $to, [llength $bits] bits"
  set worst_delay 0.0
  set changes {}
  foreach bit $bits {
    if {![dict exists $captures $bit] || [llength [dict get $launches $bit]] != 1 || [llength [dict get $captures $bit]] != 1} {
      stop "$label bit $bit: no single register pair $from\[$bit\] and $to\[$bit\]"
    }
    set launch [dict get $launches $bit]
    set capture [dict get $captures $bit]
    set launch_pin [get_pins -of_objects $launch -filter "name == CLK"]
    set capture_pin [get_pins -of_objects $capture -filter "name == CLK"]
    set data_pin [get_pins -of_objects $capture -filter "name == D"]
    if {[llength $launch_pin] != 1 || [llength $capture_pin] != 1 || [llength $data_pin] != 1} {
      stop "$label bit $bit: clock or data pin missing"
    }
    set sources [get_fanin -to $data_pin -startpoints_only -only_cells]
    if {[llength $sources] != 1 || [get_full_name $sources] ne [get_full_name $launch]} {
      stop "$label bit $bit: [get_full_name $data_pin] is reached from [llength $sources] registers, not from [get_full_name $launch] alone"
    }
    foreach pin [get_fanin -to $data_pin -flat] {
      if {[get_property $pin direction] eq "output" && [get_full_name $pin] in $unannotated} {
        stop "$label bit $bit: the net of [get_full_name $pin] lacks parasitics"
      }
    }
    set arrival [expr {max([get_property $data_pin arrival_max_rise], [get_property $data_pin arrival_max_fall])}]
    set launch_clock [clock_arrival $launch_pin]
    set capture_clock [clock_arrival $capture_pin]
    set delay [expr {$arrival - $launch_clock}]
    set change [expr {$arrival - $capture_clock}]
    lappend changes $change
    set worst_delay [expr {max($worst_delay, $delay)}]
    puts [format "  bit %d  delay %6.1f ps  launch clock %6.1f ps  capture clock %6.1f ps  change %6.1f ps" \
      $bit $delay $launch_clock $capture_clock $change]
  }
  set skew [expr {[tcl::mathfunc::max {*}$changes] - [tcl::mathfunc::min {*}$changes]}]
  verdict [expr {$worst_delay <= $delay_limit}] [format "%s: worst bit delay %.1f ps, at most %.0f ps" $label $worst_delay $delay_limit]
  verdict [expr {$skew <= $skew_limit}] [format "%s: bit-to-bit skew %.1f ps, at most %.0f ps" $label $skew $skew_limit]
}

# Every register named as a Gray code that another clock's register
# samples must belong to a bus above
source $root_dir/flow/scan_trace.tcl
set crossing 0
set gray 0
set unlisted {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![is_register $inst] || [$inst findITerm D] eq "NULL"} {
    continue
  }
  set source [data_source_register [$inst findITerm D]]
  if {$source eq "" || [clock_source $source] eq [clock_source $inst]} {
    continue
  }
  incr crossing
  if {![string match -nocase *gray* [$source getName]]} {
    continue
  }
  incr gray
  set known 0
  foreach bus $buses {
    if {[string match "[lindex $bus 1]*" [$source getName]] && [string match "[lindex $bus 2]*" [$inst getName]]} {
      set known 1
    }
  }
  if {!$known} {
    lappend unlisted "[$source getName] to [$inst getName]"
  }
}
verdict [expr {[llength $unlisted] == 0}] \
  "$crossing bits cross clocks into a register of the level's own logic, $gray of them Gray-coded, [llength $unlisted] outside the buses above[expr {[llength $unlisted] ? ": [lrange $unlisted 0 4]" : ""}]"

if {$failures > 0} {
  puts "FAIL  Gray pointer check of $level: $failures failed"
  exit 1
}
puts "PASS  Gray pointer check of $level: [llength $buses] buses"
exit 0
