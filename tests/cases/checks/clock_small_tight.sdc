# -----------------------------------------------------------------------------
# clock_small_tight.sdc : a clock-path slew limit that no tree meets
# -----------------------------------------------------------------------------
source tests/cases/checks/clock_small.sdc
set_max_transition -clock_path 0.005 [all_clocks]
