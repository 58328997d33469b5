# Scan chain list

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_trace.tcl

set handoff_dir $::env(HANDOFF_DIR)
set table $handoff_dir/scan/${level}_scan_chains.tsv
file mkdir [file dirname $table]

read_db $build_dir/final.odb
set block [ord::get_db_block]

# Read the partition's chains, as {chain {length inversions clock_pin}}
set inner_chains [dict create]
if {$role eq "top"} {
  set source [open $handoff_dir/scan/${partition}_scan_chains.tsv]
  foreach line [lrange [split [string trim [read $source]] "\n"] 1 end] {
    lassign [split $line "\t"] chain scan_in scan_out clock length inverting
    dict set inner_chains $chain [list $length [expr {$inverting eq "yes"}] $clock]
  }
  close $source
  if {[dict size $inner_chains] != $partition_chains} {
    error "the partition's table lists [dict size $inner_chains] chains, not $partition_chains"
  }
}

# Port that drives a net through buffers and inverters
proc port_behind {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set input [pass_through_input [$driver getInst]]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return "?"
}

# Walk a chain back from its scan output to the input port, as
# {scan_in clocks length inversions}. SDFH has only QN, so every flop
# inverts the data once.
proc trace_chain {scan_out} {
  set net [[$::block findBTerm $scan_out] getNet]
  set length 0
  set inversions 0
  set clocks {}
  for {set step 0} {$step <= $::instance_count} {incr step} {
    if {$net eq "NULL"} {
      error "$scan_out: the chain is open after $length flops"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [lsort -unique $clocks] $length $inversions]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "$scan_out: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$::role eq "top" && $master eq $::partition} {
      if {![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> inner]} {
        error "$scan_out: the chain leaves [$inst getName] at [[$driver getMTerm] getName]"
      }
      lassign [dict get $::inner_chains $inner] count flips clock_pin
      incr length $count
      incr inversions $flips
      lappend clocks [port_behind [[$inst findITerm $clock_pin] getNet]]
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } elseif {[string match SDFH* $master]} {
      incr length
      incr inversions
      dict set ::chained [$inst getName] 1
      lappend clocks [clock_source $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      if {[string match INV* $master]} {
        incr inversions
      }
      set net [[pass_through_input $inst] getNet]
    } else {
      error "$scan_out: the chain passes $master [$inst getName]"
    }
  }
  error "$scan_out: the chain runs in a loop"
}

# Trace every chain in order
set instance_count [llength [$block getInsts]]
set chained [dict create]
set rows {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend rows [list $chain {*}[trace_chain [$bterm getName]] [$bterm getName]]
  }
}
set rows [lsort -integer -index 0 $rows]

# A spare flop stays off the chains while tie cells drive its clock and
# scan enable (specification, Spare cells)
proc tied_pin {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  return [expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

# Stop on a scan flop that no chain reaches
set flops 0
set spares 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]] && ![dict exists $chained [$inst getName]]} {
      if {!([tied_pin $inst CLK] && [tied_pin $inst SE])} {
        error "spare flop [$inst getName] is on no chain, and its clock or scan enable is live"
      }
      incr spares
      continue
    }
    incr flops
  }
}
if {[dict size $chained] != $flops} {
  error "[expr {$flops - [dict size $chained]}] of $flops scan flops are on no chain"
}
puts "$level: $spares spare flops left out, clock and scan enable tied"

# Write the table
set output [open $table w]
puts $output [join {chain scan_in scan_out clock length inverting} "\t"]
foreach row $rows {
  lassign $row chain scan_in clocks length inversions scan_out
  puts $output [join [list $chain $scan_in $scan_out [join $clocks +] $length [expr {$inversions % 2 ? "yes" : "no"}]] "\t"]
}
close $output
puts "$level: [llength $rows] chains, $flops scan flops of the level on them, table $table"
