# -----------------------------------------------------------------------------
# clock_small_hold.sdc : small cases with a larger hold margin
# -----------------------------------------------------------------------------
source tests/cases/checks/clock_small.sdc

# 0.2 ns of hold uncertainty, more than a late macro's inputs have in hand
set_clock_uncertainty -hold 0.2 [all_clocks]
