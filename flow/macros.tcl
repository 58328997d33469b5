# Macro placement

source [file join [file dirname [info script]] settings.tcl]

open_stage pins

set db [ord::get_db]
set block [ord::get_db_block]

# Lane and lowest read bit of an SRAM, found from the partition pins
# that its read data reaches through at most a few buffers
proc sram_lane {sram} {
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match rdata_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set lane ""
  set lowest ""
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq $::partition} {
          regexp {(\d+)$} [$inst getName] -> lane
          regexp {^buf_rdata\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit
          if {[info exists bit] && ($lowest eq "" || $bit < $lowest)} {
            set lowest $bit
          }
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {$lane eq "" || $lowest eq ""} {
    error "SRAM [$sram getName] reaches no partition's buf_rdata"
  }
  return [list $lane $lowest]
}

if {$role eq "partition"} {
  puts "the partition holds no macros"
} else {

  # Pair the SRAMs by lane, the low half first
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
      lassign [sram_lane $inst] lane lowest
      dict lappend pairs $lane [list $lowest $inst]
    }
  }

  # Stand each pair above its partition, pins facing a channel at the
  # partition's middle. The west SRAM is mirrored, since every pin of this
  # SRAM lies on its west edge.
  set sram_master [$db findMaster $sram]
  set sram_width [microns [$sram_master getWidth]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} {
      continue
    }
    regexp {(\d+)$} [$inst getName] -> lane
    if {![dict exists $pairs $lane] || [llength [dict get $pairs $lane]] != 2} {
      error "lane $lane does not have exactly two SRAMs"
    }
    lassign [lsort -integer -index 0 [dict get $pairs $lane]] west east
    set box [$inst getBBox]
    set middle [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [snap_up [expr {[microns [$box yMax]] + $sram_lift}] 0.048]
    set west_x [expr {$middle - $sram_channel / 2 - $sram_width}]
    set east_x [expr {$middle + $sram_channel / 2}]
    place_macro -macro_name [[lindex $west 1] getName] -location [list $west_x $y] -orientation MY
    place_macro -macro_name [[lindex $east 1] getName] -location [list $east_x $y] -orientation R0
    puts [format "lane %d: %s MY at %.3f, %s R0 at %.3f, y %.3f" $lane \
      [[lindex $west 1] getName] $west_x [[lindex $east 1] getName] $east_x $y]
  }
}

# Fix the macros and stop on an illegal one
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "[llength $macros] macros placed and legal"

save_stage macros
