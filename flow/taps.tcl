# Tap cells

source [file join [file dirname [info script]] settings.tcl]

open_stage macros

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage taps
