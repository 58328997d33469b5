# Pin placement

source [file join [file dirname [info script]] settings.tcl]

open_stage floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]

# Ports that match the patterns, in pattern order and then by bit
proc ports_matching {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $ports} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> bus bit
        if {$bit eq ""} {
          set bit -1
        }
        lappend matched [list $bus $bit $name]
      }
    }
    foreach entry [lsort -dictionary -index 0 [lsort -integer -index 1 $matched]] {
      lappend ports [lindex $entry 2]
    }
  }
  return $ports
}

# Step and first track of a routing layer across its own direction
proc layer_tracks {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [microns $origin] [microns $step]]
}

# Spread ports evenly over a stretch of one edge. The free tracks of all
# layers, two tracks apart on each, are merged in order of position, and
# the ports take evenly spaced ones among them.
proc place_pin_row {ports edge from to layers} {
  global width height strap_keepouts
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set slots {}
  foreach layer $layers {
    lassign [layer_tracks $layer] origin step
    set position [expr {$origin + ceil(($from - $origin) / $step) * $step}]
    for {} {$position <= $to} {set position [expr {$position + 2 * $step}]} {
      set free 1
      foreach {keepout_layer low high} $strap_keepouts {
        if {$keepout_layer eq $layer && $position > $low && $position < $high} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $position $layer]
      }
    }
  }
  set slots [lsort -real -index 0 $slots]
  if {[llength $slots] < $count} {
    error "edge $edge from $from to $to has [llength $slots] places for $count pins"
  }
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]] position layer
    switch $edge {
      north { set location [list $position $height] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "%-5s %4d pins from %.2f to %.2f um" $edge $count $from $to]
}

# Keep pins off the supply straps that run to the outline, and off the ends
# of the top's straps, two tracks clear of their edges, on the north and
# south edges
set strap_keepouts {}
set core_west [microns [[$block getCoreArea] xMin]]
foreach strap $grid_straps {
  lassign $strap layer strap_width pitch offset reach
  if {$reach ne "boundary"} {
    continue
  }
  lassign [layer_tracks $layer] origin step
  set clearance [expr {$strap_width / 2 + 2 * $step}]
  for {set center [expr {$core_west + $offset}]} {$center < $width} {set center [expr {$center + $pitch / 2}]} {
    lappend strap_keepouts $layer [expr {$center - $clearance}] [expr {$center + $clearance}]
  }
}
if {[info exists top_strap_ends]} {
  foreach strap $top_strap_ends {
    lassign $strap layer strap_width pitch first
    lassign [layer_tracks $layer] origin step
    set clearance [expr {$strap_width / 2 + 2 * $step}]
    for {set center $first} {$center < $width} {set center [expr {$center + $pitch / 2}]} {
      lappend strap_keepouts $layer [expr {$center - $clearance}] [expr {$center + $clearance}]
    }
  }
}

if {$role eq "partition"} {

  # Place the lane ports south, clock and reset in the middle
  set words [ports_matching {lane_word*}]
  set middle [expr {[llength $words] / 2}]
  set south [concat [lrange $words 0 [expr {$middle - 1}]] {lane_clk lane_rst_n} [lrange $words $middle end]]
  place_pin_row $south south $pin_edge_margin [expr {$width - $pin_edge_margin}] $pin_layers

  # Place the buffer ports under the SRAM channel and the rest beside it
  set channel_west [expr {($width - $sram_channel) / 2}]
  set channel_east [expr {($width + $sram_channel) / 2}]
  place_pin_row [ports_matching [concat {*}$pins_north_west]] north \
    $pin_edge_margin $channel_west $pin_layers
  place_pin_row [ports_matching [concat {*}$pins_north_channel]] north \
    $channel_west $channel_east $pin_layers
  place_pin_row [ports_matching [concat {*}$pins_north_east]] north \
    $channel_east [expr {$width - $pin_edge_margin}] $pin_layers

} else {

  set lane_master [[ord::get_db] findMaster $partition]
  set lane_width [microns [$lane_master getWidth]]
  set lane_height [microns [$lane_master getHeight]]

  # Put each lane port straight under the partition pin that it feeds
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    set lane_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        continue
      }
      set pin_box [$iterm getBBox]
      if {[$pin_box yMin] != [$lane_box yMin]} {
        continue
      }
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
      set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      foreach bterm [$net getBTerms] {
        place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -force_to_die_boundary
      }
    }
  }

  # Place each lane's slice of the FEC buses above its partition
  set fec_buses {}
  foreach port [ports_matching {fec_*}] {
    if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
      dict lappend fec_buses $bus $bit
    }
  }
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    set slice {}
    dict for {bus bits} $fec_buses {
      set size [expr {[llength $bits] / $lane_count}]
      for {set bit [expr {$lane * $size}]} {$bit < ($lane + 1) * $size} {incr bit} {
        lappend slice "$bus\[$bit\]"
      }
    }
    set x [expr {$die_side_margin + $lane * ($lane_width + $lane_channel)}]
    place_pin_row $slice north $x [expr {$x + $lane_width}] $pin_layers_north
  }

  # Place the FEC strobes at the middle and the core clock at the northeast corner
  set middle [expr {$width / 2}]
  place_pin_row {fec_valid fec_first} north [expr {$middle - 1}] [expr {$middle + 1}] $pin_layers_north
  set corner [expr {$width - $clock_corner_offset}]
  place_pin_row {core_rst_n core_clk} north [expr {$corner - 0.5}] $corner [lindex $pin_layers_north 0]

  # Place the scan ports of each chain on its side edge and APB west, along the band
  set west [ports_matching {scan_en test_mode}]
  set east {}
  foreach port [ports_matching {scan_in* scan_out*}] {
    regexp {\[(\d+)\]} $port -> chain
    if {$chain in $scan_chains_west} {
      lappend west $port
    } else {
      lappend east $port
    }
  }
  set band_south [expr {$lane_south_gap + $lane_height}]
  set band_north [expr {$height - $pin_edge_margin}]
  place_pin_row [concat $west [ports_matching {apb_*}]] west $band_south $band_north $pin_layers_side
  place_pin_row $east east $band_south $band_north $pin_layers_side
}

# Stop on any port left without a pin
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage pins
