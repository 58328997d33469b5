# Global placement

source [file join [file dirname [info script]] settings.tcl]

open_stage scan_swap

# Leave out the scan inputs, which are not stitched yet
check_constrained {*/SI}

# Give every port its own buffer. The scan inputs, unused until the
# chains are stitched, get theirs then.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer

# Keep each port's net as it is, port and buffer alone. Repair otherwise
# drops an input buffer on a late path and hangs the logic on the port
# (aln_drop and aln_read of the partition at b796f18), which sign-off fails.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getName] ne ""
      && [[[[lindex $iterms 0] getInst] getMaster] getType] eq "CORE"
      && [string match {BUF*} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "$kept port nets kept with their buffers"

global_placement -timing_driven -density $placement_density

check_supplies -floorplanning
report_placement global_place

save_stage global_place
write_verilog $build_dir/global_place.v
