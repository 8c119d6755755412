{
 "top": "sacile_t2p",
 "files": [
  "rtl/t2p_pkg.sv",
  "rtl/sacile_t2p.sv",
  "rtl/t2p_apb_core.sv",
  "rtl/t2p_apb_port.sv",
  "rtl/t2p_apb_regs.sv",
  "rtl/t2p_axi_read.sv",
  "rtl/t2p_clock_gate.sv",
  "rtl/t2p_dispatcher.sv",
  "rtl/t2p_drain.sv",
  "rtl/t2p_fe_byte_fetch.sv",
  "rtl/t2p_hd_load_reg.sv",
  "rtl/t2p_hd_record_store.sv",
  "rtl/t2p_hd_tag_tree.sv",
  "rtl/t2p_header_decoder.sv",
  "rtl/t2p_index_table.sv",
  "rtl/t2p_marker_reader.sv",
  "rtl/t2p_merge.sv",
  "rtl/t2p_queue.sv",
  "rtl/t2p_reset_sync.sv",
  "rtl/t2p_sram_sp512x32.sv",
  "rtl/t2p_sram_sp512x64.sv",
  "rtl/t2p_sram_tp512x32.sv",
  "rtl/t2p_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.8125,
   "target_ns": 7.8125
  },
  {
   "port": "pclk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "m_axi_aresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sacile_t2p_tb",
  "files": [
   "tb/t2p_tb_apb_master.sv",
   "tb/t2p_tb_axi_slave.sv",
   "tb/t2p_tb_desc_checker.sv",
   "tb/t2p_tb_resets.sv",
   "tb/sacile_t2p_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=core_reset +seed=2",
   "+test=apb_reset +seed=3",
   "+test=both_resets +seed=4",
   "+test=bus_error +seed=5",
   "+test=unsupported +seed=6",
   "+test=overflow +seed=7",
   "+test=backpressure +seed=8",
   "+test=registers +seed=9",
   "+test=seek +seed=10",
   "+test=malformed +seed=11",
   "+test=test_mode +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/t2p_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/sacile_t2p_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
