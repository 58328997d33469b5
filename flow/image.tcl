# Layout picture

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/die_plan.cfg.tcl
source $flow_dir/$level.cfg.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$role eq "top"} {
  read_lef $platform_dir/lef/$sram.lef
  read_lef $partition_views/$partition.lef
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail_place"}]
read_def $build_root/$level/$stage.def

# Draw cells, macros and pins without the supply wiring
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.2}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
puts "wrote $::env(IMAGE)"
