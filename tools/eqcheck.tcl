# Equivalence of a netlist with its RTL

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh tools/eqcheck.tcl DESIGN_JSON NETLIST \[STAGES\] \[NAME\]"
    exit 2
}
lassign $argv design netlist stages name
set root [pwd]

# Read the top and the file list
set channel [open $design r]
set text [read $channel]
close $channel
regexp {"top"\s*:\s*"([^"]+)"} $text -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed
set files [lmap {whole file} [regexp -all -inline {"([^"]+)"} $listed] { file join $root $file }]
regexp {"clocks"\s*:\s*\[([^\]]*)\]} $text -> listed
set clocks [lmap {whole port} [regexp -all -inline {"port"\s*:\s*"([^"]+)"} $listed] { set port }]
if {$name eq ""} { set name $top }
puts "eqcheck: $top, $netlist against [llength $files] RTL files"

# Make the working folder
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder under build/ with its inputs one level down.
file mkdir [file join $root build eqcheck $name]
set work [file normalize [file join $root build eqcheck $name]]
file delete -force $work
file mkdir [file join $work in]

# List the libraries at the slow corner, with the scan flops
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
    lappend libraries $kit/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        lappend libraries $kit/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
    }
    lappend libraries $kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

# Write the reference without the scan outputs
# The chains are stitched after synthesis, so scan_out is compared in neither.
set reference [file join $work in ref.v]
puts "eqcheck: writing the reference"
# The RTL instantiates the clock gate, and the reset synchronizer's
# inverter and AO22 cell, so their libraries come with it.
exec gatesyn ref --top $top --lib $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    --lib $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    --lib $kit/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    --remove-port scan_out --findings $reference.found -o $reference {*}$files >@stdout 2>@stderr

# Copy the netlist without the scan outputs
set channel [open $netlist r]
set text [read $channel]
close $channel
set header "module\\s+$top\\s*\\((\[^;\]*)\\);"
if {![regexp $header $text whole ports]} {
    puts stderr "eqcheck: no module $top in $netlist"
    exit 2
}
set kept {}
foreach port [split $ports ,] {
    set port [string trim $port]
    if {$port ne "scan_out"} { lappend kept $port }
}
set text [string map [list $whole "module $top ([join $kept {, }]);"] $text]
regsub {output\s+(\[[^\]]*\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text
set channel [open [file join $work in net.v] w]
puts -nonewline $channel $text
close $channel

# Copy the stages that guide the proof
set hints {}
if {$stages ne "" && [file isdirectory $stages]} {
    file copy $stages [file join $work in stages]
    set hints "\nhints: \['in/stages'\]"
}

# Write the job
# Several clocks are compared, so the rule on pulses at clocks and crossings
# is off. The sign-off checks the crossings. Scan is held in functional mode.
set quoted [join [lmap library $libraries { string cat ' $library ' }] ", "]
set clock_list [join [lmap clock $clocks { string cat ' $clock ' }] ", "]
set channel [open [file join $work job.yaml] w]
puts $channel "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: \[$quoted\]
mode: replace
golden_x: free
coarse_cells: true
clock: \[$clock_list\]
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'$hints"
close $channel

# Run the check
# Only exit 0 is a pass. Exit 2 means no answer and fails as well.
puts "eqcheck: running in $work"
cd $work
set status [catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} result options]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq ""} { set code 5 }
}
puts "eqcheck: exit $code"
exit $code
