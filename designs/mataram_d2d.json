{
 "top": "mataram_d2d",
 "files": [
  "rtl/d2d_pkg.sv",
  "rtl/d2d_ahb_slave.sv",
  "rtl/d2d_cdc_bridge.sv",
  "rtl/d2d_clock_gate.sv",
  "rtl/d2d_crc512.sv",
  "rtl/d2d_crc_combine.sv",
  "rtl/d2d_csr.sv",
  "rtl/d2d_link_ctrl.sv",
  "rtl/d2d_mod_ctrl.sv",
  "rtl/d2d_module.sv",
  "rtl/d2d_retry.sv",
  "rtl/d2d_retry_buf.sv",
  "rtl/d2d_rx_lane.sv",
  "rtl/d2d_rx_out.sv",
  "rtl/d2d_rx_remap.sv",
  "rtl/d2d_sideband.sv",
  "rtl/d2d_sram_256x32.sv",
  "rtl/d2d_sram_64x256.sv",
  "rtl/d2d_sync.sv",
  "rtl/d2d_train.sv",
  "rtl/d2d_tx_in.sv",
  "rtl/d2d_tx_insert.sv",
  "rtl/d2d_tx_remap.sv",
  "rtl/mataram_d2d.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "clk_fab",
   "period_ns": 1.25,
   "target_ns": 1.25
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fab_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mataram_d2d_tb",
  "files": [
   "model/d2d_ref_pkg.sv",
   "tb/d2d_phy_channel.sv",
   "tb/d2d_ahb_master.sv",
   "tb/d2d_far_die.sv",
   "tb/mataram_d2d_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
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
  "fakeram7_64x256",
  "fakeram7_256x32",
  "d2d_module"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/mataram_d2d/config.mk",
  "sdc": [
   "constraints/mataram_d2d.func.sdc"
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