# Synthesis of one level with some units kept apart, for the area of each
# Arguments: TOP SOURCES SDC OUT [UNIT...]
# The level's own synthesis script runs unchanged but for the named units,
# which keep their ports, so that the cell report gives each unit's cells
# and area. With no unit named the level is synthesized flat, as the flow
# does. OUT/unit_areas.tsv lists each module of the report and the whole;
# the netlist serves only that report.
set units [lrange $argv 4 end]
set out [lindex $argv 3]
set argv [lrange $argv 0 3]
if {[llength $argv] < 4} {
    puts stderr "usage: gatesyn tools/synth_units.tcl TOP SOURCES SDC OUT \[UNIT...\]"
    exit 2
}
if {[llength $units] > 0} {
    rename read_rtl read_rtl_whole
    proc read_rtl {args} {
        read_rtl_whole {*}$args
        set_keep_hierarchy -ports {*}$::units
    }
}
source [file join [file dirname [info script]] synth.tcl]

# Each module's cells and area from the cell report; the last block, the
# whole design, is named "whole"
set channel [open $out/synth_stat.txt r]
set module ""
set rows {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        set module [expr {$name eq "design hierarchy" ? "whole" : $name}]
    } elseif {$module ne "" && [regexp {^\s*(\d+)\s+([\d.]+)\s+cells\s*$} $line -> cells area]} {
        lappend rows [list $module $cells $area]
        set module ""
    }
}
close $channel
# A flat level's report has one block, the level's own
if {[llength $units] == 0 && [llength $rows] == 1} {
    lset rows 0 0 whole
}
set names [lmap row $rows { lindex $row 0 }]
foreach unit [concat $units whole] {
    if {$unit ni $names} {
        puts stderr "synth_units: no cell count for $unit in $out/synth_stat.txt"
        exit 1
    }
}
set channel [open $out/unit_areas.tsv w]
puts $channel "unit\tcells\tarea_um2"
foreach row $rows { puts $channel [join $row "\t"] }
close $channel
puts "synth_units: wrote $out/unit_areas.tsv"
