rtl/d2d_pkg.sv
rtl/d2d_ahb_slave.sv
rtl/d2d_cdc_bridge.sv
rtl/d2d_clock_gate.sv
rtl/d2d_crc512.sv
rtl/d2d_crc_combine.sv
rtl/d2d_csr.sv
rtl/d2d_link_ctrl.sv
rtl/d2d_mod_ctrl.sv
rtl/d2d_module.sv
rtl/d2d_retry.sv
rtl/d2d_retry_buf.sv
rtl/d2d_rx_lane.sv
rtl/d2d_rx_out.sv
rtl/d2d_rx_remap.sv
rtl/d2d_sideband.sv
rtl/d2d_sram_256x32.sv
rtl/d2d_sram_64x256.sv
rtl/d2d_sync.sv
rtl/d2d_train.sv
rtl/d2d_tx_in.sv
rtl/d2d_tx_insert.sv
rtl/d2d_tx_remap.sv
rtl/mataram_d2d.sv
tb/cells/ICG_models.sv
tb/macros/fakeram7_256x32.sv
tb/macros/fakeram7_64x256.sv
model/d2d_ref_pkg.sv
tb/d2d_phy_channel.sv
tb/d2d_ahb_master.sv
tb/d2d_far_die.sv
tb/mataram_d2d_tb.sv
