# -----------------------------------------------------------------------------
# sacile_t2p_block.toml : macros, scan, crossings and decks of both grades
# -----------------------------------------------------------------------------

# =============================================================================
# Views of the memory release
# =============================================================================
[platform]
lef = ["build/kit/lef/sg13g2_tech.lef", "build/kit/lef/sg13g2_stdcell.lef"]
gds = ["build/kit/gds/sg13g2_stdcell.gds"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef  = "build/kit/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds  = "build/kit/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib  = { slow = "build/kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lef  = "build/kit/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
gds  = "build/kit/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds"
lib  = { slow = "build/kit/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef  = "build/kit/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
gds  = "build/kit/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds"
lib  = { slow = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# =============================================================================
# Scan
# =============================================================================
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# =============================================================================
# Port budgets beyond the specification's interfaces
# =============================================================================
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# =============================================================================
# Clock-domain crossings
# =============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "m_axi_aresetn", "presetn"]
modes  = ["func"]
reason = "each reset pin reaches only reset synchronizers of the clocks it resets"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_port.req_toggle", "u_apb_regs.u_core.ack_toggle", "u_apb_regs.u_core.core_irq",
          "u_apb_regs.u_core.core_alive", "u_apb_regs.u_core.core_ready", "u_apb_regs.u_port.port_alive"]
reason = "APB request and response toggles, interrupt level and reset-state levels, each through its own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_port.req_addr", "u_apb_regs.u_port.req_strb", "u_apb_regs.u_port.req_wdata",
          "u_apb_regs.u_port.req_write", "u_apb_regs.u_core.resp_rdata", "u_apb_regs.u_core.resp_slverr"]
reason = "held request and response words, taken only after the synchronized toggle has changed"

# =============================================================================
# Structure
# =============================================================================
[[allow]]
what   = "constant_output"
names  = ["m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot", "m_axi_rready"]
reason = "every burst is an 8-byte INCR burst with fixed attributes, and every beat has room reserved before its AR, so RREADY never falls"

[[allow]]
what   = "constant_output"
names  = ["desc_data[79]", "desc_data[86]"]
reason = "a band of a 4K frame is at most 2,048 samples or 64 code-blocks wide and high, so bit 6 of the descriptor's cb_x and cb_y is zero"

[[allow]]
what   = "unread_input"
names  = ["apb_penable", "apb_pprot"]
reason = "a select opens a transfer by itself, and the access does not depend on its protection attributes"

# =============================================================================
# Decks
# =============================================================================
# The extra rules run on one core and take hours at this size; a release
# run of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false
