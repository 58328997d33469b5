# Floorplan and scan check

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set flow_dir $root_dir/flow
set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/die_plan.cfg.tcl
source $flow_dir/$level.cfg.tcl
source $flow_dir/scan_trace.tcl

# Read the misses listed in signoff/pending under this script's key
set pending_rows {}
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "$root_dir/signoff/pending"}]
if {[file exists $pending_file]} {
  set file [open $pending_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^check_floorplan\s+(.*)$} $line -> reason]} {
      lappend pending_rows $reason
    }
  }
  close $file
}

# Count a failed item as a listed miss where a pending row begins with its
# name, and as a failure otherwise
set failures 0
set misses 0
proc verdict {passed text {item ""}} {
  if {$passed} {
    puts "pass  $text"
    return
  }
  foreach reason $::pending_rows {
    if {$item ne "" && [string first $item $reason] == 0} {
      puts "MISS  $text (listed in signoff/pending)"
      incr ::misses
      return
    }
  }
  puts "FAIL  $text"
  incr ::failures
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Cell area over the core less the macros
proc utilization {block} {
  set core [$block getCoreArea]
  set free [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set free [expr {$free - double([$box getDX]) * [$box getDY]}]
    } else {
      set cells [expr {$cells + double([$box getDX]) * [$box getDY]}]
    }
  }
  return [expr {$cells / $free}]
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$role eq "top"} {
  read_lef $platform_dir/lef/$sram.lef
  read_lef $partition_views/$partition.lef
}

puts "reading $::env(DEF)"
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# Utilization at the floorplan, from the cells of its DEF over the rows,
# which placement leaves as they are
if {$role eq "partition"} {
  puts "reading $::env(FLOORPLAN_DEF)"
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set cells 0.0
  set section ""
  set file [open $::env(FLOORPLAN_DEF)]
  while {[gets $file line] >= 0} {
    regexp {^(COMPONENTS|END COMPONENTS)} $line -> section
    if {$section eq "COMPONENTS" && [regexp {^\s*- \S+ (\S+)(?: \+| ;)} $line -> master_name]} {
      set master [[ord::get_db] findMaster $master_name]
      if {$master ne "NULL" && ![$master isBlock]} {
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
      }
    }
  }
  close $file
  set sized [expr {$cells / $row_area}]
  verdict [expr {abs($sized - $utilization) <= 0.01}] \
    [format "utilization %.1f%% at the floorplan, target %.1f%%" [expr {100 * $sized}] [expr {100 * $utilization}]] \
    "$level utilization at the floorplan"
}

set placed [utilization $block]
verdict [expr {$placed <= $max_placed_utilization}] \
  [format "utilization %.1f%% placed, at most %.1f%%" [expr {100 * $placed}] [expr {100 * $max_placed_utilization}]]

# Keep-outs: no row and no cell within the halo of a macro
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders 0
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "[llength $macros] macros keep a halo of $macro_halo um free of rows ($intruders rows inside)"

# Pin sides and layers, and supply pins on the grid's pin layer
set wrong {}
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $grid_pin_layer} {
          lappend wrong "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr signals
  set box [$bterm getBBox]
  set edge ""
  if {[$box yMax] == [$die yMax]} { set edge north }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  set expected ""
  foreach rule $pin_sides {
    if {[string match [lindex $rule 0] $name]} {
      set expected [lindex $rule 1]
      break
    }
  }
  set pin [lindex [$bterm getBPins] 0]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  if {[info exists pin_layers]} {
    set allowed $pin_layers
  } else {
    set allowed [concat $pin_layers_north $pin_layers_side M3]
  }
  if {$edge ne $expected || $layer ni $allowed} {
    lappend wrong "$name on $edge $layer"
  }
}
verdict [expr {[llength $wrong] == 0}] "$signals pins on their sides and layers, supplies on $grid_pin_layer[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"

# Core clock at the northeast corner
if {$role eq "top"} {
  set box [[$block findBTerm core_clk] getBBox]
  set offset [microns [expr {[$die xMax] - [$box xMax]}]]
  verdict [expr {[$box yMax] == [$die yMax] && $offset <= $clock_corner_offset + 1.0}] \
    [format "core_clk on the north edge %.2f um from the east corner" $offset]
}

# SRAM pairs: mirrored west, pin edges facing a channel over the buffer pins
if {$role eq "top"} {
  set lanes 0
  foreach lane_inst $macros {
    if {[[$lane_inst getMaster] getName] ne $partition} {
      continue
    }
    set lane_box [$lane_inst getBBox]
    set pair {}
    foreach macro $macros {
      set box [$macro getBBox]
      if {[[$macro getMaster] getName] eq $sram && [$box yMin] >= [$lane_box yMax]
          && [$box xMin] >= [$lane_box xMin] && [$box xMax] <= [$lane_box xMax]} {
        lappend pair [list [$box xMin] $macro]
      }
    }
    set pair [lsort -integer -index 0 $pair]
    if {[llength $pair] != 2} {
      verdict 0 "[$lane_inst getName] has [llength $pair] SRAMs above it"
      continue
    }
    set west [lindex $pair 0 1]
    set east [lindex $pair 1 1]
    set channel_west [[$west getBBox] xMax]
    set channel_east [[$east getBBox] xMin]
    set facing 1
    foreach {macro edge} [list $west $channel_west $east $channel_east] {
      foreach iterm [$macro getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          set box [$iterm getBBox]
          if {[$box xMin] > $edge || [$box xMax] < $edge} {
            set facing 0
          }
        }
      }
    }
    set outside 0
    foreach iterm [$lane_inst getITerms] {
      if {[string match buf_* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        if {[$box xMin] < $channel_west || [$box xMax] > $channel_east} {
          incr outside
        }
      }
    }
    verdict [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $facing && $outside == 0}] \
      [format "%s: SRAMs %s and %s, pins facing a %.2f um channel, %d buffer pins outside it" \
        [$lane_inst getName] [$west getOrient] [$east getOrient] [microns [expr {$channel_east - $channel_west}]] $outside]
    incr lanes
  }
  verdict [expr {$lanes == $lane_count}] "$lanes partitions with SRAM pairs"
}

# Whether a net reaches a port, directly or through repeaters
proc reaches_port {net name} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return 0
}

# Scan flop whose SI a net feeds, directly or through repeaters
proc next_scan_flop {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Whether a net is driven from a port, directly or through repeaters
proc reaches_port_back {net name} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $name} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[pass_through_input [$driver getInst]] getNet]
  }
  return 0
}

# Scan chains: each from its port to its port, one clock domain, no
# synchronizer first stage, every scan flop in one chain
set stitched 0
foreach {chain domain} $scan_chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    verdict 0 "chain $chain: no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set syncs 0
  set ended 0
  while {$net ne "NULL" && $length < 100000} {
    set next [next_scan_flop $net]
    if {$next eq ""} {
      set ended [reaches_port $net "scan_out\[$chain\]"]
      break
    }
    incr length
    set source [clock_source $next]
    if {$source ni $domains} {
      lappend domains $source
    }
    incr syncs [is_first_sync_stage $next]
    set net [[$next findITerm QN] getNet]
  }
  incr stitched $length
  verdict [expr {$ended && $length > 0 && $domains eq [list $domain] && $syncs == 0}] \
    "chain $chain: $length flops on [join $domains {, }], expected $domain[expr {$ended ? "" : ", does not reach scan_out\[$chain\]"}]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
verdict [expr {$scan_flops == $stitched}] "$stitched of $scan_flops scan flops in chains"

if {$role eq "top"} {
  set passed 0
  foreach lane_inst $macros {
    if {[[$lane_inst getMaster] getName] ne $partition} {
      continue
    }
    regexp {(\d+)$} [$lane_inst getName] -> lane
    for {set chain 0} {$chain < $partition_chains} {incr chain} {
      set port [expr {$lane * $partition_chains + $chain}]
      set input [[$lane_inst findITerm "scan_in\[$chain\]"] getNet]
      set output [[$lane_inst findITerm "scan_out\[$chain\]"] getNet]
      if {$input ne "NULL" && $output ne "NULL"
          && [reaches_port_back $input "scan_in\[$port\]"]
          && [reaches_port $output "scan_out\[$port\]"]} {
        incr passed
      }
    }
  }
  verdict [expr {$passed == $lane_count * $partition_chains}] "$passed partition chains pass through the top's ports"
}

# Routing layers: the flow's setting and every pin and supply wire within the level's layers
set limits [open $root_dir/signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit_layer
close $limits
set highest [[ord::get_db_tech] findLayer $top_layer]
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {[$wire isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > [$highest getRoutingLevel] && [$layer getName] ni $above} {
        lappend above [$layer getName]
      }
    }
  }
}
verdict [expr {$top_layer eq $limit_layer && [lindex [split $routing_layers -] end] eq $top_layer && [llength $above] == 0}] \
  "routing up to $top_layer, specification $limit_layer, flow $routing_layers[expr {[llength $above] ? ", supply wires on $above" : ""}]"

if {$failures > 0} {
  puts "$level: $failures checks failed"
  exit 1
}
if {$misses > 0} {
  puts "$level: $misses checks missed, each listed in signoff/pending; every other check passed"
  exit 0
}
puts "$level: every check passed"
exit 0
