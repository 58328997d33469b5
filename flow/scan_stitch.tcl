# Scan stitching

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

open_stage global_place

set block [ord::get_db_block]

# Net of a port, made if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net behind a scan input's own buffer, which is made at the pin where
# the port drives nothing yet
proc scan_input {name} {
  set block [ord::get_db_block]
  set net [port_net $name]
  if {[llength [$net getITerms]] > 0} {
    return $net
  }
  set box [[$block findBTerm $name] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] "${name}_buffer"]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

# Remove the buffers and tie cells that drove a net left without loads
proc remove_dead_cone {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [net_driver $net]
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
        return
      }
      set input [pass_through_input $inst]
      if {$input ne ""} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Drive an output port from a net, through the port's own buffer where
# it has one
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old eq "NULL"} {
    $bterm connect $net
    return
  }
  set driver [net_driver $old]
  if {$driver ne "" && [llength [$old getITerms]] == 1
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [pass_through_input [$driver getInst]]
    set feed [$input getNet]
    if {$feed ne $net} {
      $input disconnect
      $input connect $net
      remove_dead_cone $feed
    }
    return
  }
  $bterm disconnect
  remove_dead_cone $old
  $bterm connect $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_source $inst] [concat [centre $inst] [list $inst]]
  }
}
set chains_of [dict create]
foreach {chain domain} $scan_chains {
  dict lappend chains_of $domain $chain
}
dict for {domain flops} $domains {
  if {![dict exists $chains_of $domain]} {
    error "[llength $flops] scan flops on $domain, which has no chain"
  }
}

# Cut each domain into one stripe per chain from west to east, and give
# the stripes to the chains in the order of their scan_in pins. A chain
# runs down the west half of its stripe and back up the east half.
dict for {domain chains} $chains_of {
  if {![dict exists $domains $domain]} {
    error "chains $chains are on $domain, which has no scan flops"
  }
  set flops [lsort -integer -index 0 [dict get $domains $domain]]
  set count [llength $chains]
  set total [llength $flops]
  set by_pin {}
  foreach chain $chains {
    lappend by_pin [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]
  }
  set stripe_index 0
  foreach chain [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $by_pin]] {lindex $entry 0}] {
    set first [expr {$stripe_index * $total / $count}]
    set last [expr {($stripe_index + 1) * $total / $count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $stripe $half end]]
    set net [scan_input "scan_in\[$chain\]"]
    foreach entry [concat $down $up] {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set net [$output getNet]
    }
    drive_port "scan_out\[$chain\]" $net
    puts "chain $chain on $domain: [llength $stripe] flops"
    incr stripe_index
  }
}

# Net behind a port's own buffer, or the port's net where it has none
proc buffered_port_net {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        return $output
      }
    }
  }
  return $net
}

# Pass the partitions' chains through the top's ports, behind the ports'
# own buffers
if {$role eq "top"} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      lappend lanes $inst
    }
  }
  foreach inst $lanes {
    regexp {(\d+)$} [$inst getName] -> lane
    for {set chain 0} {$chain < $partition_chains} {incr chain} {
      set port [expr {$lane * $partition_chains + $chain}]
      set input [$inst findITerm "scan_in\[$chain\]"]
      set net [buffered_port_net "scan_in\[$port\]"]
      if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
      }
      set output [$inst findITerm "scan_out\[$chain\]"]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
      }
      drive_port "scan_out\[$port\]" [$output getNet]
    }
  }
}

connect_supplies
check_constrained

save_stage scan_stitch
write_verilog $build_dir/scan_stitch.v
