// Mataram-D2D top

module mataram_d2d
  import d2d_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_fab,
  input  logic          rst_core_n,
  input  logic          rst_fab_n,
  input  logic          scan_en,
  input  logic          scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]   scan_out,

  // PHY lanes
  input  logic [2175:0] phy_rx_data,
  input  logic [271:0]  phy_rx_valid,
  output logic [2175:0] phy_tx_data,
  output logic [271:0]  phy_tx_valid,

  // PHY sideband
  input  logic [31:0]   phy_sb_rx_data,
  input  logic          phy_sb_rx_valid,
  output logic [31:0]   phy_sb_tx_data,
  output logic          phy_sb_tx_valid,
  input  logic          phy_sb_tx_ready,

  // fabric flit slices
  input  logic [2047:0] fab_tx_data,
  input  logic [3:0]    fab_tx_valid,
  output logic [3:0]    fab_tx_ready,
  output logic [2047:0] fab_rx_data,
  output logic [3:0]    fab_rx_valid,

  // AHB-Lite
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic          ahb_irq
);

  // core reset and link schedule
  logic         rst_n;
  logic         tx_slot_word;
  logic [15:0]  tx_lwc;
  logic [15:0]  rx_lwc;
  logic         rx_word;
  logic         r4_word;
  logic         fab_err;
  logic         tx_accept;
  logic         ev_tx_cancel;
  logic         tx_pipe_empty;
  logic [3:0]   mark_first;
  logic [3:0]   mark_last;
  logic [3:0]   lane_err;
  logic [15:0]  gap_dist;
  logic         grant_slot;
  logic         replay_slot;
  logic         header_slot;

  // trainer
  logic         train_mode;
  logic         tx_go;
  logic         align_arm;
  logic         rx_rd_go;
  logic [3:0]   rx_gap;
  logic         link_up;
  logic         rx_flit_on;
  logic         rx_flit_armed;
  logic [15:0]  rx_flit_w;
  logic         tx_hold;
  logic         retrain_req;

  // retry and CRC
  logic         rx_crc_zero;
  logic [31:0]  tx_crc;
  logic [15:0]  cfg_replay_timeout;
  logic [15:0]  cfg_nak_timeout;
  logic [7:0]   cfg_retrain_limit;
  logic [7:0]   cfg_holdoff;
  logic         ev_crc_err;
  logic         ev_nak_sent;
  logic         ev_nak_rcvd;
  logic         ev_replay;
  logic         ev_retrain;
  logic         ev_seq_drop;
  logic [7:0]   tx_seq;
  logic [7:0]   rx_expected;
  logic [6:0]   unacked;

  // register bridge
  logic         bridge_ready;
  logic         bridge_req;
  logic         bridge_write;
  logic [9:0]   bridge_addr;
  logic [31:0]  bridge_wdata;
  logic         bridge_done;
  logic [31:0]  bridge_rdata;
  logic         core_req;
  logic         core_write;
  logic [9:0]   core_addr;
  logic [31:0]  core_wdata;
  logic         core_done;
  logic [31:0]  core_rdata;
  logic         core_irq;

  // trainer registers and partition register bus
  logic         link_en;
  logic         sw_retrain;
  logic         sw_commit;
  logic [7:0]   err_thresh;
  logic [111:0] rx_maps;
  logic [111:0] tx_maps;
  logic [7:0]   train_tx_seq;
  logic [3:0]   train_state;
  logic         train_fail;
  logic [3:0]   fail_code;
  logic         commit_busy;
  logic         ev_train_fail;
  logic         ev_commit_done;
  logic         ev_commit_abort;
  logic         ev_lane_err;
  logic         seq_lost;
  logic         seq_clear;
  logic         map_wr;
  logic         map_tx;
  logic [1:0]   map_mod;
  logic         map_half;
  logic [13:0]  map_value;
  logic         pt_valid;
  logic         pt_write;
  logic [3:0]   pt_mods;
  logic [7:0]   pt_addr;
  logic [15:0]  pt_wdata;
  logic         pt_ready;
  logic         pt_rvalid;
  logic [63:0]  pt_rdata;
  logic [3:0]   csr_valid;
  logic         csr_write;
  logic [7:0]   csr_addr;
  logic [15:0]  csr_wdata;
  logic [3:0]   csr_rvalid;
  logic [63:0]  csr_rdata;

  // sideband
  logic         req_valid;
  logic [7:0]   req_opcode;
  logic [39:0]  req_payload;
  logic         req_cancel;
  logic         req_ready;
  logic         resp_valid;
  logic [3:0]   resp_status;
  logic [39:0]  resp_payload;
  logic         ind_valid;
  logic [7:0]   ind_opcode;
  logic [39:0]  ind_payload;
  logic         ind_done;
  logic [3:0]   ind_status;
  logic         ind_waiting;
  logic         param_again;
  logic         mb_tx_start;
  logic [7:0]   mb_tx_last;
  logic         mb_tx_busy;
  logic         mb_tx_done;
  logic         mb_rx_full;
  logic         mb_rx_done;
  logic [7:0]   mb_rx_last;
  logic         mem_req;
  logic         mem_write;
  logic         mem_rx;
  logic [7:0]   mem_addr;
  logic [31:0]  mem_wdata;
  logic         mem_ack;
  logic [31:0]  mem_rdata;
  logic         ev_sb_crc;
  logic         ev_sb_unexp;
  logic         ev_sb_resend;

  // partition crossings
  logic [3:0]   t2m_rst_n;
  logic [3:0]   t2m_train;
  logic [3:0]   t2m_rx_train;
  logic [3:0]   t2m_tx_go;
  logic [3:0]   t2m_align_arm;
  logic [3:0]   t2m_rx_rd_go;
  logic [3:0]   t2m_tx_cancel;
  logic [15:0]  t2m_rx_gap;
  logic [15:0]  m2t_gap_dist;
  logic [3:0]   t2m_tx_ready;
  logic [3:0]   t2m_rp_rd;
  logic [23:0]  t2m_rp_addr;
  logic [15:0]  t2m_tx_ack;
  logic [1:0]   t2m_tx_ackv;
  logic [1:0]   t2m_tx_nak;
  logic [3:0]   t2m_rx_crc_ok;
  logic [3:0]   t2m_rx_data;
  logic [3:0]   t2m_rx_match_e;
  logic [3:0]   t2m_rx_match_e1;
  logic [127:0] m2t_rx_crc;
  logic [127:0] m2t_tx_crc;
  logic [3:0]   m2t_tx_valid;
  logic [3:0]   m2t_mark_first;
  logic [3:0]   m2t_mark_last;
  logic [3:0]   m2t_lane_err;
  logic [1:0]   m2t_rx_type;
  logic [7:0]   m2t_rx_seq;
  logic [7:0]   m2t_rx_count;
  logic [7:0]   m2t_rx_ack;
  logic         m2t_rx_ackv;
  logic         m2t_rx_nak;
  logic         m2t_rx_hdr_ok;

  // Take each partition's eight chains to its scan outputs, and tie the top's own
  // four low. The flow stitches the top's chains after placement.
  logic [31:0]  partition_scan_out;

  assign scan_out = {4'b0000, partition_scan_out};

  // Leave open the outputs that only one position drives.
  // verilator lint_off PINCONNECTEMPTY

  // link schedule, resets and training controls
  d2d_link_ctrl u_link_ctrl (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .train_mode     (train_mode),
    .tx_go          (tx_go),
    .align_arm      (align_arm),
    .rx_rd_go       (rx_rd_go),
    .rx_gap         (rx_gap),
    .link_up        (link_up),
    .rx_flit_on     (rx_flit_on),
    .rx_flit_armed  (rx_flit_armed),
    .rx_flit_w      (rx_flit_w),
    .tx_pipe_empty  (tx_pipe_empty),
    .m2t_tx_valid   (m2t_tx_valid),
    .m2t_mark_first (m2t_mark_first),
    .m2t_mark_last  (m2t_mark_last),
    .m2t_lane_err   (m2t_lane_err),
    .m2t_gap_dist   (m2t_gap_dist),
    .rx_header_byte (m2t_rx_count),
    .t2m_rst_n      (t2m_rst_n),
    .t2m_train      (t2m_train),
    .t2m_rx_train   (t2m_rx_train),
    .t2m_tx_go      (t2m_tx_go),
    .t2m_align_arm  (t2m_align_arm),
    .t2m_rx_rd_go   (t2m_rx_rd_go),
    .t2m_tx_cancel  (t2m_tx_cancel),
    .t2m_rx_gap     (t2m_rx_gap),
    .rst_n          (rst_n),
    .tx_slot_word   (tx_slot_word),
    .tx_lwc         (tx_lwc),
    .rx_lwc         (rx_lwc),
    .rx_word        (rx_word),
    .r4_word        (r4_word),
    .fab_err        (fab_err),
    .tx_accept      (tx_accept),
    .ev_tx_cancel   (ev_tx_cancel),
    .mark_first     (mark_first),
    .mark_last      (mark_last),
    .lane_err       (lane_err),
    .gap_dist       (gap_dist),
    .grant_slot     (grant_slot),
    .replay_slot    (replay_slot),
    .header_slot    (header_slot)
  );

  // flit CRC combine
  d2d_crc_combine u_crc_combine (
    .clk_core    (clk_core),
    .tx_partial  (m2t_tx_crc),
    .rx_partial  (m2t_rx_crc),
    .tx_crc      (tx_crc),
    .rx_crc_zero (rx_crc_zero)
  );

  // retry
  d2d_retry u_retry (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .link_up            (link_up),
    .tx_hold            (tx_hold),
    .rx_flit_on         (rx_flit_on),
    .r4_word            (r4_word),
    .grant_slot         (grant_slot),
    .replay_slot        (replay_slot),
    .header_slot        (header_slot),
    .tx_accept          (tx_accept),
    .seq_clear          (seq_clear),
    .rx_crc_zero        (rx_crc_zero),
    .m2t_rx_type        (m2t_rx_type),
    .m2t_rx_seq         (m2t_rx_seq),
    .m2t_rx_ack         (m2t_rx_ack),
    .m2t_rx_ackv        (m2t_rx_ackv),
    .m2t_rx_nak         (m2t_rx_nak),
    .m2t_rx_hdr_ok      (m2t_rx_hdr_ok),
    .cfg_replay_timeout (cfg_replay_timeout),
    .cfg_nak_timeout    (cfg_nak_timeout),
    .cfg_retrain_limit  (cfg_retrain_limit),
    .cfg_holdoff        (cfg_holdoff),
    .t2m_tx_ready       (t2m_tx_ready),
    .tx_pipe_empty      (tx_pipe_empty),
    .t2m_rp_rd          (t2m_rp_rd),
    .t2m_rp_addr        (t2m_rp_addr),
    .t2m_tx_ack         (t2m_tx_ack),
    .t2m_tx_ackv        (t2m_tx_ackv),
    .t2m_tx_nak         (t2m_tx_nak),
    .t2m_rx_crc_ok      (t2m_rx_crc_ok),
    .t2m_rx_data        (t2m_rx_data),
    .t2m_rx_match_e     (t2m_rx_match_e),
    .t2m_rx_match_e1    (t2m_rx_match_e1),
    .retrain_req        (retrain_req),
    .ev_crc_err         (ev_crc_err),
    .ev_nak_sent        (ev_nak_sent),
    .ev_nak_rcvd        (ev_nak_rcvd),
    .ev_replay          (ev_replay),
    .ev_retrain         (ev_retrain),
    .ev_seq_drop        (ev_seq_drop),
    .tx_seq             (tx_seq),
    .rx_expected        (rx_expected),
    .unacked            (unacked)
  );

  // AHB-Lite slave and clock-domain bridge
  d2d_ahb_slave u_ahb_slave (
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .bridge_ready  (bridge_ready),
    .bridge_req    (bridge_req),
    .bridge_write  (bridge_write),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_done   (bridge_done),
    .bridge_rdata  (bridge_rdata)
  );

  d2d_cdc_bridge u_cdc_bridge (
    .clk_fab    (clk_fab),
    .rst_fab_n  (rst_fab_n),
    .fab_rst_n  (),
    .fab_ready  (bridge_ready),
    .fab_req    (bridge_req),
    .fab_write  (bridge_write),
    .fab_addr   (bridge_addr),
    .fab_wdata  (bridge_wdata),
    .fab_done   (bridge_done),
    .fab_rdata  (bridge_rdata),
    .fab_irq    (ahb_irq),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata),
    .core_irq   (core_irq)
  );

  // registers
  d2d_csr u_csr (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .bus_req            (core_req),
    .bus_write          (core_write),
    .bus_addr           (core_addr),
    .bus_wdata          (core_wdata),
    .bus_done           (core_done),
    .bus_rdata          (core_rdata),
    .irq                (core_irq),
    .cfg_replay_timeout (cfg_replay_timeout),
    .cfg_nak_timeout    (cfg_nak_timeout),
    .cfg_retrain_limit  (cfg_retrain_limit),
    .cfg_holdoff        (cfg_holdoff),
    .ev_crc_err         (ev_crc_err),
    .ev_nak_sent        (ev_nak_sent),
    .ev_nak_rcvd        (ev_nak_rcvd),
    .ev_replay          (ev_replay),
    .ev_retrain         (ev_retrain),
    .ev_seq_drop        (ev_seq_drop),
    .tx_seq             (tx_seq),
    .rx_expected        (rx_expected),
    .unacked            (unacked),
    .fab_err            (fab_err),
    .ev_tx_cancel       (ev_tx_cancel),
    .csr_valid          (csr_valid),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_rvalid         (csr_rvalid),
    .csr_rdata          (csr_rdata),
    .link_en            (link_en),
    .sw_retrain         (sw_retrain),
    .sw_commit          (sw_commit),
    .err_thresh         (err_thresh),
    .rx_maps            (rx_maps),
    .tx_maps            (tx_maps),
    .train_tx_seq       (train_tx_seq),
    .train_state        (train_state),
    .train_fail         (train_fail),
    .fail_code          (fail_code),
    .commit_busy        (commit_busy),
    .link_up            (link_up),
    .rx_flit_on         (rx_flit_on),
    .tx_hold            (tx_hold),
    .ev_train_fail      (ev_train_fail),
    .ev_commit_done     (ev_commit_done),
    .ev_commit_abort    (ev_commit_abort),
    .ev_lane_err        (ev_lane_err),
    .seq_lost           (seq_lost),
    .seq_clear          (seq_clear),
    .map_wr             (map_wr),
    .map_tx             (map_tx),
    .map_mod            (map_mod),
    .map_half           (map_half),
    .map_value          (map_value),
    .pt_valid           (pt_valid),
    .pt_write           (pt_write),
    .pt_mods            (pt_mods),
    .pt_addr            (pt_addr),
    .pt_wdata           (pt_wdata),
    .pt_ready           (pt_ready),
    .pt_rvalid          (pt_rvalid),
    .pt_rdata           (pt_rdata),
    .mb_tx_start        (mb_tx_start),
    .mb_tx_last         (mb_tx_last),
    .mb_tx_busy         (mb_tx_busy),
    .mb_tx_done         (mb_tx_done),
    .mb_rx_full         (mb_rx_full),
    .mb_rx_done         (mb_rx_done),
    .mb_rx_last         (mb_rx_last),
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_rx             (mem_rx),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata),
    .ev_sb_crc          (ev_sb_crc),
    .ev_sb_unexp        (ev_sb_unexp),
    .ev_sb_resend       (ev_sb_resend)
  );

  logic sideband_tx_valid;

  // sideband
  d2d_sideband u_sideband (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .phy_sb_tx_data  (phy_sb_tx_data),
    .phy_sb_tx_valid (sideband_tx_valid),
    .phy_sb_tx_ready (phy_sb_tx_ready),
    .phy_sb_rx_data  (phy_sb_rx_data),
    .phy_sb_rx_valid (phy_sb_rx_valid),
    .req_valid       (req_valid),
    .req_opcode      (req_opcode),
    .req_payload     (req_payload),
    .req_cancel      (req_cancel),
    .req_ready       (req_ready),
    .resp_valid      (resp_valid),
    .resp_status     (resp_status),
    .resp_payload    (resp_payload),
    .ind_valid       (ind_valid),
    .ind_opcode      (ind_opcode),
    .ind_payload     (ind_payload),
    .ind_done        (ind_done),
    .ind_status      (ind_status),
    .ind_waiting     (ind_waiting),
    .ind_param_again (param_again),
    .seq_lost        (seq_lost),
    .mb_tx_start     (mb_tx_start),
    .mb_tx_last      (mb_tx_last),
    .mb_tx_busy      (mb_tx_busy),
    .mb_tx_done      (mb_tx_done),
    .mb_rx_full      (mb_rx_full),
    .mb_rx_done      (mb_rx_done),
    .mb_rx_last      (mb_rx_last),
    .mem_req         (mem_req),
    .mem_write       (mem_write),
    .mem_rx          (mem_rx),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .ev_sb_crc       (ev_sb_crc),
    .ev_sb_unexp     (ev_sb_unexp),
    .ev_sb_resend    (ev_sb_resend)
  );

  // Force the sideband valid low from the moment the raw reset asserts, because the
  // sideband's own registers see the reset only after the synchronizer.
  assign phy_sb_tx_valid = sideband_tx_valid & rst_core_n;

  // training and repair
  d2d_train u_train (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .train_mode      (train_mode),
    .tx_go           (tx_go),
    .align_arm       (align_arm),
    .rx_rd_go        (rx_rd_go),
    .rx_gap          (rx_gap),
    .link_up         (link_up),
    .tx_flit_w       (),
    .rx_flit_on      (rx_flit_on),
    .rx_flit_armed   (rx_flit_armed),
    .rx_flit_w       (rx_flit_w),
    .tx_hold         (tx_hold),
    .retrain_req     (retrain_req),
    .fab_err         (fab_err),
    .mark_first      (mark_first),
    .mark_last       (mark_last),
    .lane_err        (lane_err),
    .gap_dist        (gap_dist),
    .tx_slot_word    (tx_slot_word),
    .tx_lwc          (tx_lwc),
    .rx_lwc          (rx_lwc),
    .rx_word         (rx_word),
    .link_en         (link_en),
    .sw_retrain      (sw_retrain),
    .sw_commit       (sw_commit),
    .err_thresh      (err_thresh),
    .rx_maps         (rx_maps),
    .tx_maps         (tx_maps),
    .tx_seq          (train_tx_seq),
    .train_state     (train_state),
    .train_fail      (train_fail),
    .fail_code       (fail_code),
    .commit_busy     (commit_busy),
    .ev_train_fail   (ev_train_fail),
    .ev_commit_done  (ev_commit_done),
    .ev_commit_abort (ev_commit_abort),
    .ev_lane_err     (ev_lane_err),
    .seq_lost        (seq_lost),
    .seq_clear       (seq_clear),
    .map_wr          (map_wr),
    .map_tx          (map_tx),
    .map_mod         (map_mod),
    .map_half        (map_half),
    .map_value       (map_value),
    .pt_valid        (pt_valid),
    .pt_write        (pt_write),
    .pt_mods         (pt_mods),
    .pt_addr         (pt_addr),
    .pt_wdata        (pt_wdata),
    .pt_ready        (pt_ready),
    .pt_rvalid       (pt_rvalid),
    .pt_rdata        (pt_rdata),
    .sb_req_valid    (req_valid),
    .sb_req_opcode   (req_opcode),
    .sb_req_payload  (req_payload),
    .sb_req_cancel   (req_cancel),
    .sb_req_ready    (req_ready),
    .sb_resp_valid   (resp_valid),
    .sb_resp_status  (resp_status),
    .sb_resp_payload (resp_payload),
    .sb_ind_valid    (ind_valid),
    .sb_ind_opcode   (ind_opcode),
    .sb_ind_payload  (ind_payload),
    .sb_ind_done     (ind_done),
    .sb_ind_status   (ind_status),
    .sb_ind_waiting  (ind_waiting),
    .sb_param_again  (param_again)
  );

  // module partitions
  d2d_module u_mod0 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .t2m_rst_n        (t2m_rst_n[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (partition_scan_out[7:0]),
    .mod_pos          (2'd0),
    .phy_rx_data      (phy_rx_data[543:0]),
    .phy_rx_valid     (phy_rx_valid[67:0]),
    .phy_tx_data      (phy_tx_data[543:0]),
    .phy_tx_valid     (phy_tx_valid[67:0]),
    .fab_tx_data      (fab_tx_data[511:0]),
    .fab_tx_valid     (fab_tx_valid[0]),
    .fab_tx_ready     (fab_tx_ready[0]),
    .fab_rx_data      (fab_rx_data[511:0]),
    .fab_rx_valid     (fab_rx_valid[0]),
    .t2m_train        (t2m_train[0]),
    .t2m_rx_train     (t2m_rx_train[0]),
    .t2m_tx_go        (t2m_tx_go[0]),
    .t2m_align_arm    (t2m_align_arm[0]),
    .t2m_rx_rd_go     (t2m_rx_rd_go[0]),
    .t2m_rx_gap       (t2m_rx_gap[3:0]),
    .t2m_tx_ready     (t2m_tx_ready[0]),
    .t2m_rp_rd        (t2m_rp_rd[0]),
    .t2m_rp_addr      (t2m_rp_addr[5:0]),
    .t2m_tx_crc       (32'h0),
    .t2m_tx_ack       (t2m_tx_ack[7:0]),
    .t2m_tx_ackv      (t2m_tx_ackv[0]),
    .t2m_tx_nak       (t2m_tx_nak[0]),
    .t2m_tx_cancel    (t2m_tx_cancel[0]),
    .t2m_rx_crc_ok    (t2m_rx_crc_ok[0]),
    .t2m_rx_data      (t2m_rx_data[0]),
    .t2m_rx_match_e   (t2m_rx_match_e[0]),
    .t2m_rx_match_e1  (t2m_rx_match_e1[0]),
    .t2m_csr_valid    (csr_valid[0]),
    .t2m_csr_write    (csr_write),
    .t2m_csr_addr     (csr_addr),
    .t2m_csr_wdata    (csr_wdata),
    .m2t_rx_valid     (),
    .m2t_rx_crc       (m2t_rx_crc[31:0]),
    .m2t_rx_type      (m2t_rx_type),
    .m2t_rx_seq       (m2t_rx_seq),
    .m2t_rx_ack       (m2t_rx_ack),
    .m2t_rx_ackv      (m2t_rx_ackv),
    .m2t_rx_nak       (m2t_rx_nak),
    .m2t_rx_hdr_ok    (m2t_rx_hdr_ok),
    .m2t_tx_valid     (m2t_tx_valid[0]),
    .m2t_tx_crc       (m2t_tx_crc[31:0]),
    .m2t_mark_first   (m2t_mark_first[0]),
    .m2t_mark_last    (m2t_mark_last[0]),
    .m2t_gap_dist     (m2t_gap_dist[3:0]),
    .m2t_lane_err     (m2t_lane_err[0]),
    .m2t_rx_count     (m2t_rx_count),
    .m2t_csr_rvalid   (csr_rvalid[0]),
    .m2t_csr_rdata    (csr_rdata[15:0])
  );

  d2d_module u_mod1 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .t2m_rst_n        (t2m_rst_n[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (partition_scan_out[15:8]),
    .mod_pos          (2'd1),
    .phy_rx_data      (phy_rx_data[1087:544]),
    .phy_rx_valid     (phy_rx_valid[135:68]),
    .phy_tx_data      (phy_tx_data[1087:544]),
    .phy_tx_valid     (phy_tx_valid[135:68]),
    .fab_tx_data      (fab_tx_data[1023:512]),
    .fab_tx_valid     (fab_tx_valid[1]),
    .fab_tx_ready     (fab_tx_ready[1]),
    .fab_rx_data      (fab_rx_data[1023:512]),
    .fab_rx_valid     (fab_rx_valid[1]),
    .t2m_train        (t2m_train[1]),
    .t2m_rx_train     (t2m_rx_train[1]),
    .t2m_tx_go        (t2m_tx_go[1]),
    .t2m_align_arm    (t2m_align_arm[1]),
    .t2m_rx_rd_go     (t2m_rx_rd_go[1]),
    .t2m_rx_gap       (t2m_rx_gap[7:4]),
    .t2m_tx_ready     (t2m_tx_ready[1]),
    .t2m_rp_rd        (t2m_rp_rd[1]),
    .t2m_rp_addr      (t2m_rp_addr[11:6]),
    .t2m_tx_crc       (32'h0),
    .t2m_tx_ack       (8'h0),
    .t2m_tx_ackv      (1'b0),
    .t2m_tx_nak       (1'b0),
    .t2m_tx_cancel    (t2m_tx_cancel[1]),
    .t2m_rx_crc_ok    (t2m_rx_crc_ok[1]),
    .t2m_rx_data      (t2m_rx_data[1]),
    .t2m_rx_match_e   (t2m_rx_match_e[1]),
    .t2m_rx_match_e1  (t2m_rx_match_e1[1]),
    .t2m_csr_valid    (csr_valid[1]),
    .t2m_csr_write    (csr_write),
    .t2m_csr_addr     (csr_addr),
    .t2m_csr_wdata    (csr_wdata),
    .m2t_rx_valid     (),
    .m2t_rx_crc       (m2t_rx_crc[63:32]),
    .m2t_rx_type      (),
    .m2t_rx_seq       (),
    .m2t_rx_ack       (),
    .m2t_rx_ackv      (),
    .m2t_rx_nak       (),
    .m2t_rx_hdr_ok    (),
    .m2t_tx_valid     (m2t_tx_valid[1]),
    .m2t_tx_crc       (m2t_tx_crc[63:32]),
    .m2t_mark_first   (m2t_mark_first[1]),
    .m2t_mark_last    (m2t_mark_last[1]),
    .m2t_gap_dist     (m2t_gap_dist[7:4]),
    .m2t_lane_err     (m2t_lane_err[1]),
    .m2t_rx_count     (),
    .m2t_csr_rvalid   (csr_rvalid[1]),
    .m2t_csr_rdata    (csr_rdata[31:16])
  );

  d2d_module u_mod2 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .t2m_rst_n        (t2m_rst_n[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (partition_scan_out[23:16]),
    .mod_pos          (2'd2),
    .phy_rx_data      (phy_rx_data[1631:1088]),
    .phy_rx_valid     (phy_rx_valid[203:136]),
    .phy_tx_data      (phy_tx_data[1631:1088]),
    .phy_tx_valid     (phy_tx_valid[203:136]),
    .fab_tx_data      (fab_tx_data[1535:1024]),
    .fab_tx_valid     (fab_tx_valid[2]),
    .fab_tx_ready     (fab_tx_ready[2]),
    .fab_rx_data      (fab_rx_data[1535:1024]),
    .fab_rx_valid     (fab_rx_valid[2]),
    .t2m_train        (t2m_train[2]),
    .t2m_rx_train     (t2m_rx_train[2]),
    .t2m_tx_go        (t2m_tx_go[2]),
    .t2m_align_arm    (t2m_align_arm[2]),
    .t2m_rx_rd_go     (t2m_rx_rd_go[2]),
    .t2m_rx_gap       (t2m_rx_gap[11:8]),
    .t2m_tx_ready     (t2m_tx_ready[2]),
    .t2m_rp_rd        (t2m_rp_rd[2]),
    .t2m_rp_addr      (t2m_rp_addr[17:12]),
    .t2m_tx_crc       (32'h0),
    .t2m_tx_ack       (8'h0),
    .t2m_tx_ackv      (1'b0),
    .t2m_tx_nak       (1'b0),
    .t2m_tx_cancel    (t2m_tx_cancel[2]),
    .t2m_rx_crc_ok    (t2m_rx_crc_ok[2]),
    .t2m_rx_data      (t2m_rx_data[2]),
    .t2m_rx_match_e   (t2m_rx_match_e[2]),
    .t2m_rx_match_e1  (t2m_rx_match_e1[2]),
    .t2m_csr_valid    (csr_valid[2]),
    .t2m_csr_write    (csr_write),
    .t2m_csr_addr     (csr_addr),
    .t2m_csr_wdata    (csr_wdata),
    .m2t_rx_valid     (),
    .m2t_rx_crc       (m2t_rx_crc[95:64]),
    .m2t_rx_type      (),
    .m2t_rx_seq       (),
    .m2t_rx_ack       (),
    .m2t_rx_ackv      (),
    .m2t_rx_nak       (),
    .m2t_rx_hdr_ok    (),
    .m2t_tx_valid     (m2t_tx_valid[2]),
    .m2t_tx_crc       (m2t_tx_crc[95:64]),
    .m2t_mark_first   (m2t_mark_first[2]),
    .m2t_mark_last    (m2t_mark_last[2]),
    .m2t_gap_dist     (m2t_gap_dist[11:8]),
    .m2t_lane_err     (m2t_lane_err[2]),
    .m2t_rx_count     (),
    .m2t_csr_rvalid   (csr_rvalid[2]),
    .m2t_csr_rdata    (csr_rdata[47:32])
  );

  d2d_module u_mod3 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .t2m_rst_n        (t2m_rst_n[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (partition_scan_out[31:24]),
    .mod_pos          (2'd3),
    .phy_rx_data      (phy_rx_data[2175:1632]),
    .phy_rx_valid     (phy_rx_valid[271:204]),
    .phy_tx_data      (phy_tx_data[2175:1632]),
    .phy_tx_valid     (phy_tx_valid[271:204]),
    .fab_tx_data      (fab_tx_data[2047:1536]),
    .fab_tx_valid     (fab_tx_valid[3]),
    .fab_tx_ready     (fab_tx_ready[3]),
    .fab_rx_data      (fab_rx_data[2047:1536]),
    .fab_rx_valid     (fab_rx_valid[3]),
    .t2m_train        (t2m_train[3]),
    .t2m_rx_train     (t2m_rx_train[3]),
    .t2m_tx_go        (t2m_tx_go[3]),
    .t2m_align_arm    (t2m_align_arm[3]),
    .t2m_rx_rd_go     (t2m_rx_rd_go[3]),
    .t2m_rx_gap       (t2m_rx_gap[15:12]),
    .t2m_tx_ready     (t2m_tx_ready[3]),
    .t2m_rp_rd        (t2m_rp_rd[3]),
    .t2m_rp_addr      (t2m_rp_addr[23:18]),
    .t2m_tx_crc       (tx_crc),
    .t2m_tx_ack       (t2m_tx_ack[15:8]),
    .t2m_tx_ackv      (t2m_tx_ackv[1]),
    .t2m_tx_nak       (t2m_tx_nak[1]),
    .t2m_tx_cancel    (t2m_tx_cancel[3]),
    .t2m_rx_crc_ok    (t2m_rx_crc_ok[3]),
    .t2m_rx_data      (t2m_rx_data[3]),
    .t2m_rx_match_e   (t2m_rx_match_e[3]),
    .t2m_rx_match_e1  (t2m_rx_match_e1[3]),
    .t2m_csr_valid    (csr_valid[3]),
    .t2m_csr_write    (csr_write),
    .t2m_csr_addr     (csr_addr),
    .t2m_csr_wdata    (csr_wdata),
    .m2t_rx_valid     (),
    .m2t_rx_crc       (m2t_rx_crc[127:96]),
    .m2t_rx_type      (),
    .m2t_rx_seq       (),
    .m2t_rx_ack       (),
    .m2t_rx_ackv      (),
    .m2t_rx_nak       (),
    .m2t_rx_hdr_ok    (),
    .m2t_tx_valid     (m2t_tx_valid[3]),
    .m2t_tx_crc       (m2t_tx_crc[127:96]),
    .m2t_mark_first   (m2t_mark_first[3]),
    .m2t_mark_last    (m2t_mark_last[3]),
    .m2t_gap_dist     (m2t_gap_dist[15:12]),
    .m2t_lane_err     (m2t_lane_err[3]),
    .m2t_rx_count     (),
    .m2t_csr_rvalid   (csr_rvalid[3]),
    .m2t_csr_rdata    (csr_rdata[63:48])
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
