# -----------------------------------------------------------------------------
# global_place.tcl : regions and timing-driven global placement
# -----------------------------------------------------------------------------

source flow/load.tcl
set_thread_count $place_threads

source flow/regions.tcl
source flow/groups.tcl

# Timing-driven placement buffers and sizes as it goes, on rough estimates.
# Under the 0.6 ns limit of every net it kept 6,400 more buffers than under
# the Liberty bound, and the design repair behind it met the limit with
# 34,000 um2 less in all when placement saw only the Liberty bound (run f07).
# The constraints hold the limit again from the next stage on.
set_max_transition 2.507 [current_design]
ideal_sram_leads

# The first placement finds where the merge's write grant settles, and the
# second keeps its cells together there.
global_placement -timing_driven -routability_driven -density $place_density
add_merge_region
global_placement -timing_driven -routability_driven -density $place_density

write_db $flow_dir/3_1_global_place.odb
write_def $flow_dir/3_1_global_place.def
