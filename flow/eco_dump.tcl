# Netlist dump for the ECO

source [file join [file dirname [info script]] settings.tcl]

# Read the routed database, or a netlist against the cells' views
if {[info exists ::env(DUMP_DB)]} {
  read_db $::env(DUMP_DB)
} else {
  read_physical_libraries
  read_verilog $netlist
  link_design $level
}

# Write one line for each port, cell and pin
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] "\t"]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out [join [list cell [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] "\t"]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    puts $out [join [list pin [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] \
      [expr {$net eq "NULL" ? "-" : [$net getName]}]] "\t"]
  }
}
close $out
puts "wrote $::env(DUMP_OUT)"
