# -----------------------------------------------------------------------------
# global_place.tcl : regions and timing-driven global placement
# -----------------------------------------------------------------------------

source flow/load.tcl
set_thread_count $place_threads

source flow/regions.tcl
source flow/groups.tcl

# The first placement finds where the merge's write grant settles, and the
# second keeps its cells together there.
global_placement -timing_driven -routability_driven -density $place_density
add_merge_region
global_placement -timing_driven -routability_driven -density $place_density

write_db $flow_dir/3_1_global_place.odb
write_def $flow_dir/3_1_global_place.def
