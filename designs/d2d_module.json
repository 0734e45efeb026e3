{
 "top": "d2d_module",
 "files": [
  "rtl/d2d_pkg.sv",
  "rtl/d2d_clock_gate.sv",
  "rtl/d2d_crc512.sv",
  "rtl/d2d_mod_ctrl.sv",
  "rtl/d2d_module.sv",
  "rtl/d2d_retry_buf.sv",
  "rtl/d2d_rx_lane.sv",
  "rtl/d2d_rx_out.sv",
  "rtl/d2d_rx_remap.sv",
  "rtl/d2d_sram_64x256.sv",
  "rtl/d2d_tx_in.sv",
  "rtl/d2d_tx_insert.sv",
  "rtl/d2d_tx_remap.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  }
 ],
 "reset": {
  "port": "t2m_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rst_core_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mataram_d2d_tb",
  "files": [
   "rtl/d2d_ahb_slave.sv",
   "rtl/d2d_cdc_bridge.sv",
   "rtl/d2d_crc_combine.sv",
   "rtl/d2d_csr.sv",
   "rtl/d2d_link_ctrl.sv",
   "rtl/d2d_retry.sv",
   "rtl/d2d_sideband.sv",
   "rtl/d2d_sram_256x32.sv",
   "rtl/d2d_sync.sv",
   "rtl/d2d_train.sv",
   "rtl/mataram_d2d.sv",
   "tb/macros/fakeram7_256x32.sv",
   "model/d2d_ref_pkg.sv",
   "tb/d2d_phy_channel.sv",
   "tb/d2d_ahb_master.sv",
   "tb/d2d_far_die.sv",
   "tb/mataram_d2d_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_mod0",
  "plusargs": [
   "+test=train_commit",
   "+test=workload",
   "+test=replay",
   "+test=lane_dead",
   "+test=remap",
   "+test=reset_core_fab",
   "+test=registers",
   "+test=reset_alone",
   "+test=gap_flit_edge",
   "+test=commit_hold",
   "+test=ack_garble",
   "+test=fab_mismatch"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/d2d_ref_pkg.sv",
 "macros": [
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/d2d_module/config.mk",
  "sdc": [
   "constraints/d2d_module.func.sdc"
  ]
 },
 "goal": {
  "figure": "setup_slack_ns",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}