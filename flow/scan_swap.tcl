# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

# Read no constraints, since they would not follow the new instances
read_db $build_dir/pdn.odb
read_timing_libraries $placement_corner

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable_net
}

# Pick the flops to swap. Registers with an asynchronous reset have no
# scan twin and stay out, and so do synchronizer first stages.
set swap {}
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  if {[is_first_sync_stage $inst]} {
    incr kept
    continue
  }
  lappend swap [list $inst SDFHx${size}_ASAP7_75t_$vt]
}

# Replace each by its scan twin on the same nets, with SE on the enable
foreach entry $swap {
  lassign $entry inst master_name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $master_name] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
}
connect_supplies

puts "[llength $swap] flops swapped to scan flops, $kept synchronizer first stages kept"

save_stage scan_swap
