# Settings of the release 2.0 base: release 1.2's settings with the changes below, by stage

source flow/settings.tcl

# Spare cells
# About 1% of the logic cells, in clusters at a fixed pitch over the core
set spare_share 0.01

# Hold repair
# The kit's delay cells are barred with every other *xp* cell. They are freed for hold repair
# alone: HB4xp67 gives about 34 ps at the fast corner for 0.102 um2, where BUFx2 gives 13 ps for
# 0.073 um2. Setup repair and electrical repair keep the full don't-use list.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing
# Pin access and global routing on one thread: on eight, the database ahead of the detailed
# route differed from build to build. The detailed router keeps the stage's thread count.
set access_threads 1

# Threshold-voltage recovery after the route
# SLVT cells whose worst setup slack at the slow corner is above the recovery slack go to LVT,
# and are swapped back where setup or hold then falls under its margin.
set recovery_min_slack 40
set recovery_setup_margin 5
