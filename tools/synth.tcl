# Synthesis of one level

# Take the arguments
# SOURCES is a design JSON or a list file. BLOCK_LIB, for the top, is the
# timing view of a placed bcr_lane; without it the partitions stay black
# boxes.
lassign $argv top sources sdc out block_lib
if {$top eq "" || $sources eq "" || $sdc eq "" || $out eq ""} {
    puts stderr "usage: gatesyn tools/synth.tcl TOP SOURCES SDC OUT \[BLOCK_LIB\]"
    exit 2
}
file mkdir $out
puts "synth: $top from $sources, constraints $sdc"

# Read the file list
set channel [open $sources r]
set text [read $channel]
close $channel
if {[string match *.json $sources]} {
    if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed]} {
        puts stderr "synth: no \"files\" list in $sources"
        exit 2
    }
    set files [lmap {whole name} [regexp -all -inline {"([^"]+)"} $listed] { set name }]
} else {
    set files {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
    }
}
puts "synth: [llength $files] source files"

# Pin four threads
set_thread_count 4

# Read the libraries at the slow corner
# RVT is complete and gives the flops, the clock gate and the port buffers.
# LVT adds faster logic, buffers and inverters. SLVT is read for logic only,
# without its buffers, inverters and sequential cells, so that it stays on
# the late paths and well under a quarter of the cells. The share is
# printed at the end.
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
read_liberty [list \
    $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $kit/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
read_liberty [list \
    $kit/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $kit/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz]
read_liberty [list \
    $kit/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $kit/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz]

# Read the macros last, because the first library sets the units
if {$top eq "bcr_top"} {
    read_liberty $kit/fakeregfile_128x64.lib
    if {$block_lib ne ""} {
        puts "synth: bcr_lane from $block_lib"
        read_liberty $block_lib
    }
}

# Bar cells
# The platform's odd sizes stay barred. Every flop must have a scan twin
# (DFFHQNx1-3 to SDFHx1-3), so DFFHQx4 goes; scan flops come with the layout.
# No latch is expected. Of the clock gates only the one that the wrapper
# instantiates may appear. DFFASRHQNx1 stays for the reset synchronizers.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7* SDF*_ASAP7* \
    DHL*_ASAP7* DLL*_ASAP7* ICG*_ASAP7*]
unset_dont_use ICGx1_ASAP7_75t_R

# Read the RTL
set boxes {}
if {$top eq "bcr_top" && $block_lib eq ""} {
    set boxes [list -blackbox bcr_lane]
}
read_rtl -top $top {*}$boxes $files

# Keep every register of the RTL
# The sign-off's RTL check pairs registers by name, so none may be merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc

# Time the ports from the registers' clock edge
# The budgets count from the mean arrival of the built tree, so an estimated
# tree depth must neither shorten the outputs nor lengthen the inputs.
set_clock_latency 0 [all_clocks]

# Build and write the netlist
synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_stat.txt
report_estimate > $out/synth_estimate.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
puts "synth: wrote $out/synth.v"

# Count the cells by threshold voltage
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set total 0
foreach value [dict values $counts] { incr total $value }
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set summary [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%), other %d" \
    $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share [dict get $counts other]]
set channel [open $out/synth_vt.txt w]
puts $channel $summary
close $channel
puts "synth: $summary"
if {$share > 25.0} {
    flow_warning "SLVT is [format %.1f $share]% of the cells, over the quarter that the specification allows"
}
