# Power grid

source [file join [file dirname [info script]] settings.tcl]

open_stage taps

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach strap $grid_straps {
  lassign $strap layer width pitch offset
  set options {}
  foreach flag [lrange $strap 4 end] {
    switch $flag {
      boundary { lappend options -extend_to_boundary }
      power_first { lappend options -starts_with POWER }
      default { error "unknown strap option $flag" }
    }
  }
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset {*}$options
}

# Space the vias above M6 to the deck's cut rule, wider than the LEF's, and
# keep the stacks under wide straps to the columns that a setting gives
foreach connect $grid_connects {
  lassign $connect lower upper columns
  set options {}
  if {[info exists grid_cut_pitch] && [lindex $grid_cut_pitch 0] eq $lower} {
    lappend options -cut_pitch [lindex $grid_cut_pitch 1]
  }
  if {$columns ne ""} {
    lappend options -max_columns $columns
  }
  add_pdn_connect -grid core -layers [list $lower $upper] {*}$options
}

# Join the partitions' M5 pins to the M6 straps, and the SRAMs' M4 pins to
# their own M5 straps and on to M6
if {$role eq "top"} {
  define_pdn_grid -name partitions -macro -cells $partition -voltage_domains CORE -halo 0
  add_pdn_connect -grid partitions -layers {M5 M6}
  define_pdn_grid -name srams -macro -cells $sram -voltage_domains CORE -halo $sram_halo
  foreach strap $sram_straps {
    lassign $strap layer width pitch offset
    add_pdn_stripe -grid srams -layer $layer -width $width -pitch $pitch -offset $offset
  }
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_connect -grid srams -layers {M5 M6}
}

pdngen

check_supplies -floorplanning

save_stage pdn
