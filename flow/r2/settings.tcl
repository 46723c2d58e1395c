# Settings of the release 2.0 base: the flow's settings with the changes below, by stage

source flow/settings.tcl

# Spare cells
# About 1% of the logic cells, in clusters at a fixed pitch over the core
set spare_share 0.01

# Clock tree
# A trunk net whose loads slew over the split slew at SS on the placement estimate is split in
# two. On the first build the estimate read 86 ps where the routed layout read 85 ps.
set clock_split_slew   50
set clock_split_buffer BUFx12_ASAP7_75t_L

# Hold repair
# The kit's delay cells are barred with every other *xp* cell. They are freed for hold repair
# alone: HB4xp67 gives about 34 ps at the fast corner for 0.102 um2, where BUFx2 gives 13 ps for
# 0.073 um2. Setup repair and electrical repair keep the full don't-use list.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# The margin over the specification's 8 ps is the change that the first build of this base
# measured from global route to the extracted route: an SRAM write enable fell from at least
# +4.4 to -7.0 ps.
set hold_margin 12

# Routing
# Pin access and global routing on one thread: on eight, the database ahead of the detailed
# route differed from build to build. The detailed router keeps the stage's thread count.
set access_threads 1

# Threshold-voltage recovery after the route
# Logic cells whose worst setup slack is above the recovery slack go to RVT, SLVT cells with half
# of it to LVT; cells on paths that then fall under the recovery margin are swapped back.
set recovery_min_slack 40
set recovery_setup_margin 5
