// Mataram-D2D module partition

module d2d_module
  import d2d_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    t2m_rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out,
  input  logic [1:0]              mod_pos,
  input  logic [8*PHYS_LANES-1:0] phy_rx_data,
  input  logic [PHYS_LANES-1:0]   phy_rx_valid,
  output logic [8*PHYS_LANES-1:0] phy_tx_data,
  output logic [PHYS_LANES-1:0]   phy_tx_valid,
  input  logic [SLICE_BITS-1:0]   fab_tx_data,
  input  logic                    fab_tx_valid,
  output logic                    fab_tx_ready,
  output logic [SLICE_BITS-1:0]   fab_rx_data,
  output logic                    fab_rx_valid,
  input  logic                    t2m_train,
  input  logic                    t2m_rx_train,
  input  logic                    t2m_tx_go,
  input  logic                    t2m_align_arm,
  input  logic                    t2m_rx_rd_go,
  input  logic [3:0]              t2m_rx_gap,
  input  logic                    t2m_tx_ready,
  input  logic                    t2m_rp_rd,
  input  logic [5:0]              t2m_rp_addr,
  input  logic [31:0]             t2m_tx_crc,
  input  logic [7:0]              t2m_tx_ack,
  input  logic                    t2m_tx_ackv,
  input  logic                    t2m_tx_nak,
  input  logic                    t2m_tx_cancel,
  input  logic                    t2m_rx_crc_ok,
  input  logic                    t2m_rx_data,
  input  logic                    t2m_rx_match_e,
  input  logic                    t2m_rx_match_e1,
  input  logic                    t2m_csr_valid,
  input  logic                    t2m_csr_write,
  input  logic [7:0]              t2m_csr_addr,
  input  logic [15:0]             t2m_csr_wdata,
  output logic                    m2t_rx_valid,
  output logic [31:0]             m2t_rx_crc,
  output logic [1:0]              m2t_rx_type,
  output logic [7:0]              m2t_rx_seq,
  output logic [7:0]              m2t_rx_ack,
  output logic                    m2t_rx_ackv,
  output logic                    m2t_rx_nak,
  output logic                    m2t_rx_hdr_ok,
  output logic                    m2t_tx_valid,
  output logic [31:0]             m2t_tx_crc,
  output logic                    m2t_mark_first,
  output logic                    m2t_mark_last,
  output logic [3:0]              m2t_gap_dist,
  output logic                    m2t_lane_err,
  output logic [7:0]              m2t_rx_count,
  output logic                    m2t_csr_rvalid,
  output logic [15:0]             m2t_csr_rdata
);

  localparam int LANE_GROUPS = 8;
  localparam int GROUP_LANES = (PHYS_LANES + LANE_GROUPS - 1) / LANE_GROUPS;

  logic [LANE_GROUPS-1:0] lane_rst_n;
  logic [LANE_GROUPS-1:0] lane_align_arm;
  logic [LANE_GROUPS-1:0] lane_rx_rd_go;
  logic ctrl_rst_n;
  logic rx_rst_n;
  logic tx_rst_n;
  logic tx_remap_rst_n;
  logic align_arm;
  logic rx_rd_go;
  logic test_enable;
  logic [PHYS_LANES-1:0] rx_lane_on;
  logic [PHYS_LANES-1:0] tx_lane_on;
  logic [PHYS_LANES-1:0] rx_restart;
  logic [PHYS_LANES-1:0] pattern_on;
  logic [PHYS_LANES-1:0] error_count_clear;
  logic [PHYS_LANES-1:0] fifo_error_clear;
  logic [PHYS_LANES-1:0] marker_write;
  logic [PHYS_LANES-1:0] word_write;
  logic [PHYS_LANES-1:0] lane_error;
  logic [PHYS_LANES-1:0] lane_lock;
  logic [PHYS_LANES-1:0] fifo_error;
  logic [PHYS_LANES-1:0] marker_miss;
  logic [PHYS_LANES-1:0] rx_lane_used;
  logic [8*PHYS_LANES-1:0] error_count;
  logic [8*PHYS_LANES-1:0] lane_words;
  logic read_enable;
  logic read_count_load;
  logic [LANE_GROUPS-1:0] lane_read_enable;
  logic [LANE_GROUPS-1:0] lane_read_marker;
  logic [LANE_GROUPS-1:0] lane_read_count_load;
  logic [LANE_GROUPS-1:0] lane_read_fixed;
  logic [7:0] fixed_byte;
  logic [63:0] pattern_basis;
  logic position_0;
  logic position_1;
  logic position_2;
  logic position_3;
  logic word_slot;
  logic [15:0] tx_lwc;
  logic [1:0] rx_pending_write;
  logic [1:0] tx_pending_write;
  logic [13:0] pending_data;
  logic rx_map_load;
  logic tx_map_load;
  logic [13:0] rx_active_map [2];
  logic [13:0] rx_pending_map [2];
  logic [13:0] tx_active_map [2];
  logic [13:0] tx_pending_map [2];
  logic sequence_load;
  logic [7:0] sequence_data;
  logic [7:0] next_sequence;
  logic slot_error;
  logic [SLICE_BITS-1:0] r3_data;
  logic r3_valid;
  logic [SLICE_BITS-1:0] rx_crc_data;
  logic [31:0] rx_crc_value;
  logic [3:0] rx_crc_position;
  logic [3:0] tx_crc_position;
  logic [SLICE_BITS-1:0] t2_data;
  logic t2_valid;
  logic [5:0] t2_address;
  logic [31:0] tx_crc_value;
  logic retry_write;
  logic [5:0] retry_address;
  logic [SLICE_BITS-1:0] retry_data;
  logic [SLICE_BITS-1:0] t5_data;
  logic t5_valid;
  logic [SLICE_BITS-1:0] replay_data;
  logic replay_valid;

  // The scan chains are stitched in the layout flow, so the
  // output is tied here.
  assign scan_out = '0;
  assign test_enable = scan_en | scan_mode;

  // Register the top's reset and training pulses at the edge, one copy per
  // lane group and per block, so that no register drives more than a few
  // hundred loads. Each takes effect one cycle after it arrives.
  always_ff @(posedge clk_core) begin
    lane_rst_n <= {LANE_GROUPS{t2m_rst_n}};
    ctrl_rst_n <= t2m_rst_n;
    rx_rst_n <= t2m_rst_n;
    tx_rst_n <= t2m_rst_n;
    tx_remap_rst_n <= t2m_rst_n;
  end

  always_ff @(posedge clk_core) begin
    lane_align_arm <= {LANE_GROUPS{t2m_align_arm}};
    lane_rx_rd_go <= {LANE_GROUPS{t2m_rx_rd_go}};
    align_arm <= t2m_align_arm;
    rx_rd_go <= t2m_rx_rd_go;
  end

  // receive the lanes
  for (genvar p = 0; p < PHYS_LANES; p++) begin : g_rx_lane
    d2d_rx_lane #(
      .LANE(p)
    ) u_lane (
      .clk(clk_core),
      .rst_n(lane_rst_n[p / GROUP_LANES]),
      .test_enable(test_enable),
      .lane_on(rx_lane_on[p]),
      .rx_data(phy_rx_data[8*p +: 8]),
      .rx_valid(phy_rx_valid[p]),
      .restart(rx_restart[p]),
      .arm(lane_align_arm[p / GROUP_LANES]),
      .read_enable(lane_read_enable[p / GROUP_LANES]),
      .read_marker(lane_read_marker[p / GROUP_LANES]),
      .read_count_load(lane_read_count_load[p / GROUP_LANES]),
      .read_fixed(lane_read_fixed[p / GROUP_LANES]),
      .fixed_byte(fixed_byte),
      .pattern_basis(pattern_basis),
      .pattern_on(pattern_on[p]),
      .error_count_clear(error_count_clear[p]),
      .fifo_error_clear(fifo_error_clear[p]),
      .read_word(lane_words[8*p +: 8]),
      .marker_write(marker_write[p]),
      .word_write(word_write[p]),
      .lane_error(lane_error[p]),
      .fifo_error(fifo_error[p]),
      .marker_miss(marker_miss[p]),
      .lock(lane_lock[p]),
      .error_count(error_count[8*p +: 8])
    );
  end

  // remap the RX lanes
  d2d_rx_remap u_rx_remap (
    .clk(clk_core),
    .rst_n(rx_rst_n),
    .lane_words(lane_words),
    .read_enable(read_enable),
    .pending_write(rx_pending_write),
    .pending_data(pending_data),
    .map_load(rx_map_load),
    .active_map(rx_active_map),
    .pending_map(rx_pending_map),
    .lane_used(rx_lane_used),
    .r3_data(r3_data),
    .r3_valid(r3_valid)
  );

  // compute the shifted RX partial
  d2d_crc512 u_rx_crc (
    .data(rx_crc_data),
    .position(rx_crc_position),
    .crc(rx_crc_value)
  );

  // check headers and deliver
  d2d_rx_out u_rx_out (
    .clk(clk_core),
    .rst_n(rx_rst_n),
    .rst_core_n(rst_core_n),
    .position_0(position_0),
    .position_1(position_1),
    .position_2(position_2),
    .position_3(position_3),
    .r3_data(r3_data),
    .r3_valid(r3_valid),
    .crc_data(rx_crc_data),
    .crc_position(rx_crc_position),
    .crc_value(rx_crc_value),
    .m2t_rx_valid(m2t_rx_valid),
    .m2t_rx_crc(m2t_rx_crc),
    .m2t_rx_type(m2t_rx_type),
    .m2t_rx_seq(m2t_rx_seq),
    .m2t_rx_ack(m2t_rx_ack),
    .m2t_rx_ackv(m2t_rx_ackv),
    .m2t_rx_nak(m2t_rx_nak),
    .m2t_rx_hdr_ok(m2t_rx_hdr_ok),
    .t2m_rx_crc_ok(t2m_rx_crc_ok),
    .t2m_rx_data(t2m_rx_data),
    .t2m_rx_match_e(t2m_rx_match_e),
    .t2m_rx_match_e1(t2m_rx_match_e1),
    .fab_rx_data(fab_rx_data),
    .fab_rx_valid(fab_rx_valid)
  );

  // take the fabric slice
  d2d_tx_in u_tx_in (
    .clk(clk_core),
    .rst_n(tx_rst_n),
    .rst_core_n(rst_core_n),
    .position_0(position_0),
    .position_1(position_1),
    .position_2(position_2),
    .position_3(position_3),
    .fab_tx_data(fab_tx_data),
    .fab_tx_valid(fab_tx_valid),
    .fab_tx_ready(fab_tx_ready),
    .t2m_tx_ready(t2m_tx_ready),
    .sequence_load(sequence_load),
    .sequence_data(sequence_data),
    .next_sequence(next_sequence),
    .m2t_tx_valid(m2t_tx_valid),
    .t2_data(t2_data),
    .t2_valid(t2_valid),
    .t2_address(t2_address),
    .crc_position(tx_crc_position)
  );

  // compute the shifted TX partial
  d2d_crc512 u_tx_crc (
    .data(t2_data),
    .position(tx_crc_position),
    .crc(tx_crc_value)
  );

  // insert the flit CRC
  d2d_tx_insert u_tx_insert (
    .clk(clk_core),
    .rst_n(tx_rst_n),
    .position_3(position_3),
    .t2_data(t2_data),
    .t2_valid(t2_valid),
    .t2_address(t2_address),
    .crc_value(tx_crc_value),
    .m2t_tx_crc(m2t_tx_crc),
    .t2m_tx_crc(t2m_tx_crc),
    .t2m_tx_cancel(t2m_tx_cancel),
    .retry_write(retry_write),
    .retry_address(retry_address),
    .retry_data(retry_data),
    .t5_data(t5_data),
    .t5_valid(t5_valid)
  );

  // keep the retry buffer
  d2d_retry_buf u_retry_buf (
    .clk(clk_core),
    .rst_n(tx_rst_n),
    .write(retry_write),
    .write_address(retry_address),
    .write_data(retry_data),
    .read(t2m_rp_rd),
    .read_address(t2m_rp_addr),
    .read_data(replay_data),
    .read_valid(replay_valid)
  );

  // remap and send the TX lanes
  d2d_tx_remap u_tx_remap (
    .clk(clk_core),
    .rst_n(tx_remap_rst_n),
    .rst_core_n(rst_core_n),
    .test_enable(test_enable),
    .position_0(position_0),
    .position_3(position_3),
    .t5_data(t5_data),
    .t5_valid(t5_valid),
    .replay_data(replay_data),
    .replay_valid(replay_valid),
    .word_slot(word_slot),
    .tx_lwc(tx_lwc),
    .train(t2m_train),
    .lane_on(tx_lane_on),
    .ack(t2m_tx_ack),
    .ack_valid(t2m_tx_ackv),
    .nak(t2m_tx_nak),
    .pending_write(tx_pending_write),
    .pending_data(pending_data),
    .map_load(tx_map_load),
    .active_map(tx_active_map),
    .pending_map(tx_pending_map),
    .slot_error(slot_error),
    .phy_tx_data(phy_tx_data),
    .phy_tx_valid(phy_tx_valid)
  );

  // control the partition
  d2d_mod_ctrl #(
    .LANE_GROUPS(LANE_GROUPS)
  ) u_ctrl (
    .clk(clk_core),
    .rst_n(ctrl_rst_n),
    .mod_pos(mod_pos),
    .t2m_rx_train(t2m_rx_train),
    .t2m_tx_go(t2m_tx_go),
    .align_arm(align_arm),
    .rx_rd_go(rx_rd_go),
    .t2m_rx_gap(t2m_rx_gap),
    .lane_align_arm(lane_align_arm),
    .lane_rx_rd_go(lane_rx_rd_go),
    .t2m_csr_valid(t2m_csr_valid),
    .t2m_csr_write(t2m_csr_write),
    .t2m_csr_addr(t2m_csr_addr),
    .t2m_csr_wdata(t2m_csr_wdata),
    .m2t_mark_first(m2t_mark_first),
    .m2t_mark_last(m2t_mark_last),
    .m2t_gap_dist(m2t_gap_dist),
    .m2t_lane_err(m2t_lane_err),
    .m2t_rx_count(m2t_rx_count),
    .m2t_csr_rvalid(m2t_csr_rvalid),
    .m2t_csr_rdata(m2t_csr_rdata),
    .marker_write(marker_write),
    .word_write(word_write),
    .lane_error(lane_error),
    .lane_lock(lane_lock),
    .fifo_error(fifo_error),
    .marker_miss(marker_miss),
    .error_count(error_count),
    .count_words(lane_words[39:0]),
    .rx_lane_used(rx_lane_used),
    .slot_error(slot_error),
    .rx_active_map(rx_active_map),
    .rx_pending_map(rx_pending_map),
    .tx_active_map(tx_active_map),
    .tx_pending_map(tx_pending_map),
    .next_sequence(next_sequence),
    .rx_lane_on(rx_lane_on),
    .tx_lane_on(tx_lane_on),
    .rx_restart(rx_restart),
    .pattern_on(pattern_on),
    .error_count_clear(error_count_clear),
    .fifo_error_clear(fifo_error_clear),
    .read_enable(read_enable),
    .read_count_load(read_count_load),
    .lane_read_enable(lane_read_enable),
    .lane_read_marker(lane_read_marker),
    .lane_read_count_load(lane_read_count_load),
    .lane_read_fixed(lane_read_fixed),
    .fixed_byte(fixed_byte),
    .pattern_basis(pattern_basis),
    .word_slot(word_slot),
    .tx_lwc(tx_lwc),
    .rx_pending_write(rx_pending_write),
    .tx_pending_write(tx_pending_write),
    .pending_data(pending_data),
    .rx_map_load(rx_map_load),
    .tx_map_load(tx_map_load),
    .sequence_load(sequence_load),
    .sequence_data(sequence_data),
    .position_0(position_0),
    .position_1(position_1),
    .position_2(position_2),
    .position_3(position_3)
  );

endmodule
