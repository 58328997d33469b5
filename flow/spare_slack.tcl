# Slack of a routed level in one mode

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

set mode $::env(MODE)
set corners {ss tt ff}
set report $::env(SLACK_REPORT)

# Time the layout with its extracted parasitics at every corner
read_db $::env(SLACK_DB)
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
set clock_tree_built 1
read_corner_constraints
# Take the flow's extraction, or the sign-off's of each corner where a
# folder of them is given
foreach corner $corners {
  if {[info exists ::env(SLACK_SPEF_DIR)] && $::env(SLACK_SPEF_DIR) ne ""} {
    read_spef -corner $corner $::env(SLACK_SPEF_DIR)/[string toupper $corner].spef
  } else {
    read_spef -corner $corner $::env(SLACK_SPEF)
  }
}

# Worst setup and recovery, hold and removal of each corner
set lines {}
set missed {}
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  lappend lines [format "%-8s %-5s %-3s setup %7.1f ps  hold %7.1f ps" $level $mode $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend missed $corner
  }
}

# The named endpoints, such as the lane reset synchronizer
foreach pattern [split [expr {[info exists ::env(SLACK_WATCH)] ? $::env(SLACK_WATCH) : ""}] " "] {
  if {$pattern eq ""} {
    continue
  }
  set pins [get_pins $pattern]
  if {[llength $pins] == 0} {
    error "no pin matches $pattern"
  }
  foreach corner $corners {
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -to $pins -path_delay $side -corner $corner] {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        lappend lines [format "%-8s %-5s %-3s %s %s %7.1f ps" $level $mode $corner \
          [expr {$side eq "max" ? "setup/recovery" : "hold/removal"}] $pattern $worst]
      }
    }
  }
}

# Worst paths through the named pins, such as a used spare's output
foreach pattern [split [expr {[info exists ::env(SLACK_THROUGH)] ? $::env(SLACK_THROUGH) : ""}] " "] {
  if {$pattern eq ""} {
    continue
  }
  set pins [get_pins $pattern]
  if {[llength $pins] == 0} {
    error "no pin matches $pattern"
  }
  foreach corner $corners {
    set values {}
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths -through $pins -path_delay $side -corner $corner] {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        error "no timed path through $pattern at $corner"
      }
      lappend values [format %.1f $worst]
    }
    lappend lines [format "%-8s %-5s %-3s through %s setup %s hold %s ps" $level $mode $corner $pattern {*}$values]
  }
}

set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {[llength $missed] > 0} {
  error "$level $mode: negative slack at [join $missed {, }]"
}
