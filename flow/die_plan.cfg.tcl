# Die plan of both levels

# The partition's shape follows from the die, so both levels read these.
set die_aspect 1.1
set lane_count 4

# Every partition edge and gap is a multiple of this step, so that the
# partition's sites and its M3 and M5 tracks fall on the top's grid.
set lane_step 0.432

# row of partitions along the south edge (um)
set lane_south_gap 4.05
set lane_channel 8.208
set die_side_margin 12.096
set lane_core_margin 1.08

# partition outline at RTL freeze (um); the floorplan derives it from the
# cell area only while this is unset
set lane_outline {50.112 178.200}

# top band above the partitions (um)
set band_height 44.28
set sram_channel 13.824
