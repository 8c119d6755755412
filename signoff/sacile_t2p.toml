# -----------------------------------------------------------------------------
# sacile_t2p.toml : sign-off of the block at 128 MHz
# -----------------------------------------------------------------------------

include  = ["signoff/sacile_t2p.limits.toml", "signoff/sacile_t2p_block.toml"]
design   = "design.json"
patience = 3

# =============================================================================
# Modes
# =============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/sacile_t2p_func.sdc"]
vars = { CORE_PERIOD = "7.8125" }

[[mode]]
name = "shift"
sdc  = ["constraints/sacile_t2p_shift.sdc"]

# =============================================================================
# Extra testbenches
# =============================================================================
# They count for coverage and mutants; make mask-test and make frames-test run
# them on the RTL, and make signoff on the final netlist.
[[extra_bench]]
top      = "sacile_t2p_mask_tb"
files    = ["tb/t2p_tb_apb_master.sv", "tb/t2p_tb_axi_slave.sv", "tb/t2p_tb_desc_checker.sv",
            "tb/t2p_tb_resets.sv", "tests/mask/sacile_t2p_mask_tb.sv"]
plusargs = ["+test=registers +seed=1", "+test=single +seed=2", "+test=masks +seed=3", "+test=hold +seed=4",
            "+test=sweep +seed=5", "+test=sweep +one_free +seed=6", "+test=core_reset +seed=7",
            "+test=apb_reset +seed=8", "+test=rate +seed=9"]

[[extra_bench]]
top      = "sacile_t2p_frames_tb"
files    = ["tb/t2p_tb_apb_master.sv", "tb/t2p_tb_axi_slave.sv", "tb/t2p_tb_desc_checker.sv",
            "tb/t2p_tb_resets.sv", "tests/frames/sacile_t2p_frames_tb.sv"]
plusargs = ["+test=straight_end +seed=1", "+test=frame_end_random +seed=2 +rounds=100", "+test=busy_stall +seed=3",
            "+test=busy_empty +seed=4", "+test=busy_random +seed=5 +rounds=60",
            "+test=five_in_flight +seed=6 +rounds=20"]

# =============================================================================
# Files
# =============================================================================
[files]
synth = "build/flow/synth/sacile_t2p.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"
