// Partition loopback test

module d2d_module_loop_tb;
  import d2d_pkg::*;

  localparam int FLITS = 6;

  logic clk;
  logic rst_core_n;
  logic t2m_rst_n;
  int cycle;
  int failures;

  // per partition ports
  logic [7:0]              pin_count [MODULES];
  logic [7:0]              rx_count_tag [MODULES][PHYS_LANES];
  logic [8*PHYS_LANES-1:0] phy_tx_data [MODULES];
  logic [PHYS_LANES-1:0]   phy_tx_valid [MODULES];
  logic [8*PHYS_LANES-1:0] phy_rx_data [MODULES];
  logic [PHYS_LANES-1:0]   phy_rx_valid [MODULES];
  logic [SLICE_BITS-1:0]   fab_tx_data [MODULES];
  logic [MODULES-1:0]      fab_tx_ready;
  logic [SLICE_BITS-1:0]   fab_rx_data [MODULES];
  logic [MODULES-1:0]      fab_rx_valid;
  logic [MODULES-1:0]      m2t_rx_valid;
  logic [31:0]             m2t_rx_crc [MODULES];
  logic [1:0]              m2t_rx_type [MODULES];
  logic [7:0]              m2t_rx_seq [MODULES];
  logic [7:0]              m2t_rx_ack [MODULES];
  logic [MODULES-1:0]      m2t_rx_ackv;
  logic [MODULES-1:0]      m2t_rx_nak;
  logic [MODULES-1:0]      m2t_rx_hdr_ok;
  logic [MODULES-1:0]      m2t_tx_valid;
  logic [31:0]             m2t_tx_crc [MODULES];
  logic [MODULES-1:0]      m2t_mark_first;
  logic [MODULES-1:0]      m2t_mark_last;
  logic [3:0]              m2t_gap_dist [MODULES];
  logic [MODULES-1:0]      m2t_lane_err;
  logic [MODULES-1:0]      m2t_csr_rvalid;
  logic [15:0]             m2t_csr_rdata [MODULES];
  logic [MODULES-1:0]      csr_valid;

  // lanes of each partition after repair
  logic [PHYS_LANES-1:0] lanes_on [MODULES];
  logic [13:0] maps [MODULES];

  // top-side registers
  logic        fab_tx_valid;
  logic        t2m_train;
  logic        t2m_tx_go;
  logic        t2m_align_arm;
  logic        t2m_rx_rd_go;
  logic [3:0]  t2m_rx_gap;
  logic        t2m_tx_cancel;
  logic [7:0]  t2m_tx_ack;
  logic        t2m_tx_ackv;
  logic        t2m_tx_nak;
  logic        t2m_tx_ready;
  logic        t2m_rp_rd;
  logic [5:0]  t2m_rp_addr;
  logic [31:0] t2m_tx_crc;
  logic        t2m_rx_crc_ok;
  logic        t2m_rx_data;
  logic        t2m_rx_match_e;
  logic        t2m_rx_match_e1;
  logic        csr_write;
  logic [7:0]  csr_addr;
  logic [15:0] csr_wdata;

  for (genvar m = 0; m < MODULES; m++) begin : g_module
    d2d_module u_module (
      .clk_core(clk),
      .rst_core_n(rst_core_n),
      .t2m_rst_n(t2m_rst_n),
      .scan_en(1'b0),
      .scan_mode(1'b0),
      .scan_in(8'h00),
      .scan_out(),
      .mod_pos(2'(m)),
      .phy_rx_data(phy_rx_data[m]),
      .phy_rx_valid(phy_rx_valid[m]),
      .phy_tx_data(phy_tx_data[m]),
      .phy_tx_valid(phy_tx_valid[m]),
      .fab_tx_data(fab_tx_data[m]),
      .fab_tx_valid(fab_tx_valid),
      .fab_tx_ready(fab_tx_ready[m]),
      .fab_rx_data(fab_rx_data[m]),
      .fab_rx_valid(fab_rx_valid[m]),
      .t2m_train(t2m_train),
      .t2m_rx_train(t2m_train),
      .t2m_tx_go(t2m_tx_go),
      .t2m_align_arm(t2m_align_arm),
      .t2m_rx_rd_go(t2m_rx_rd_go),
      .t2m_rx_gap(t2m_rx_gap),
      .t2m_tx_ready(t2m_tx_ready),
      .t2m_rp_rd(t2m_rp_rd),
      .t2m_rp_addr(t2m_rp_addr),
      .t2m_tx_crc(t2m_tx_crc),
      .t2m_tx_ack(t2m_tx_ack),
      .t2m_tx_ackv(t2m_tx_ackv),
      .t2m_tx_nak(t2m_tx_nak),
      .t2m_tx_cancel(t2m_tx_cancel),
      .t2m_rx_crc_ok(t2m_rx_crc_ok),
      .t2m_rx_data(t2m_rx_data),
      .t2m_rx_match_e(t2m_rx_match_e),
      .t2m_rx_match_e1(t2m_rx_match_e1),
      .t2m_csr_valid(csr_valid[m]),
      .t2m_csr_write(csr_write),
      .t2m_csr_addr(csr_addr),
      .t2m_csr_wdata(csr_wdata),
      .m2t_rx_valid(m2t_rx_valid[m]),
      .m2t_rx_crc(m2t_rx_crc[m]),
      .m2t_rx_type(m2t_rx_type[m]),
      .m2t_rx_seq(m2t_rx_seq[m]),
      .m2t_rx_ack(m2t_rx_ack[m]),
      .m2t_rx_ackv(m2t_rx_ackv[m]),
      .m2t_rx_nak(m2t_rx_nak[m]),
      .m2t_rx_hdr_ok(m2t_rx_hdr_ok[m]),
      .m2t_tx_valid(m2t_tx_valid[m]),
      .m2t_tx_crc(m2t_tx_crc[m]),
      .m2t_mark_first(m2t_mark_first[m]),
      .m2t_mark_last(m2t_mark_last[m]),
      .m2t_gap_dist(m2t_gap_dist[m]),
      .m2t_lane_err(m2t_lane_err[m]),
      .m2t_csr_rvalid(m2t_csr_rvalid[m]),
      .m2t_csr_rdata(m2t_csr_rdata[m])
    );

    // Tag each word at the pins with its TX lwc[7:0], for the marker watch.
    always_ff @(posedge clk) begin
      pin_count[m] <= u_module.tx_lwc[7:0];
    end

    // PHY loop, 1 to 3 cycles per lane. Each lane also moves its empty
    // cycle from after lwc[3:0] = 15 to after lwc[3:0] = GAP_AFTER, as a PHY
    // on its own clock does, by holding the later words one cycle longer.
    // The lanes two cycles early keep their gap at or before the read gap,
    // the most skew that the partition timing allows them.
    for (genvar p = 0; p < PHYS_LANES; p++) begin : g_lane
      localparam int DELAY = 1 + (m * 7 + p * 5) % 3;
      localparam int GAP_AFTER = (DELAY == 1) ? (p % 3) : 3 + m + (p * 7) % (13 - m);
      logic [16:0] line [DELAY + 1];
      logic hold_late;
      logic take_early;

      always_ff @(posedge clk) begin
        line[0] <= {phy_tx_valid[m][p], pin_count[m], phy_tx_data[m][8*p +: 8]};
        for (int k = 1; k <= DELAY; k++) begin
          line[k] <= line[k-1];
        end
      end

      assign hold_late = line[DELAY][16] & (line[DELAY][11:8] > 4'(GAP_AFTER));
      assign take_early = line[DELAY-1][16] & (line[DELAY-1][11:8] <= 4'(GAP_AFTER));
      assign phy_rx_valid[m][p] = hold_late | take_early;
      assign phy_rx_data[m][8*p +: 8] = hold_late ? line[DELAY][7:0] : line[DELAY-1][7:0];
      assign rx_count_tag[m][p] = hold_late ? line[DELAY][15:8] : line[DELAY-1][15:8];
    end
  end

  initial clk = 1'b0;
  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // c * x^n mod G
  function automatic logic [31:0] crc_shift(input logic [31:0] value, input int bits);
    logic [31:0] remainder;
    remainder = value;
    for (int i = 0; i < bits; i++) begin
      if (remainder[31]) begin
        remainder = {remainder[30:0], 1'b0} ^ CRC32_POLY;
      end else begin
        remainder = {remainder[30:0], 1'b0};
      end
    end
    return remainder;
  endfunction

  logic [31:0] crc_constant;
  logic [31:0] tx_sum;
  logic [31:0] rx_sum;

  initial crc_constant = crc_shift(32'hFFFF_FFFF, 2048);

  // sum the partials, which arrive already shifted to their positions
  assign tx_sum = crc_constant ^ m2t_tx_crc[0] ^ m2t_tx_crc[1] ^ m2t_tx_crc[2] ^ m2t_tx_crc[3];
  assign rx_sum = crc_constant ^ m2t_rx_crc[0] ^ m2t_rx_crc[1] ^ m2t_rx_crc[2] ^ m2t_rx_crc[3];

  // serial flit CRC, bytes 0 to 255, bit 7 first
  function automatic logic [31:0] serial_flit_crc(input logic [4*SLICE_BITS-1:0] flit);
    logic [31:0] remainder;
    logic feedback;
    remainder = 32'hFFFF_FFFF;
    for (int j = 0; j < 4 * SLICE_BYTES; j++) begin
      for (int k = 7; k >= 0; k--) begin
        feedback = remainder[31] ^ flit[8*j+k];
        remainder = {remainder[30:0], 1'b0};
        if (feedback) begin
          remainder = remainder ^ CRC32_POLY;
        end
      end
    end
    return remainder;
  endfunction

  // check the combined TX CRC against the serial CRC of the slices at T2
  logic [4*SLICE_BITS-1:0] t2_flit;
  logic [31:0] tx_expected;
  logic tx_expected_valid;
  int tx_crc_checks;

  for (genvar m = 0; m < MODULES; m++) begin : g_t2_flit
    assign t2_flit[SLICE_BITS*m +: SLICE_BITS] = g_module[m].u_module.t2_data;
  end

  always_ff @(posedge clk) begin
    tx_expected_valid <= g_module[0].u_module.t2_valid;
    if (g_module[0].u_module.t2_valid) begin
      tx_expected <= serial_flit_crc(t2_flit);
    end
    if (tx_expected_valid) begin
      tx_crc_checks <= tx_crc_checks + 1;
      if (tx_sum !== tx_expected) begin
        failures <= failures + 1;
        $display("cycle %0d: TX flit CRC %h, serial CRC %h", cycle, tx_sum, tx_expected);
      end
    end
  end

  // Change the ACK fields every cycle, as the top's retry unit may, so
  // that position 3 must take its CRC term from the same cycle as the
  // header that position 0 inserts.
  always_ff @(posedge clk) begin
    {t2m_tx_nak, t2m_tx_ackv, t2m_tx_ack} <= 10'($urandom);
  end

  // check the flit CRC of every flit at the pins, ACK fields included
  logic [4*SLICE_BITS-1:0] wire_flit;
  logic [4*SLICE_BITS-1:0] wire_flit_cleared;
  int wire_checks [3];
  logic [9:0] sent_fields [65536];

  for (genvar m = 0; m < MODULES; m++) begin : g_wire_flit
    assign wire_flit[SLICE_BITS*m +: SLICE_BITS] = g_module[m].u_module.u_tx_remap.flit;
  end

  always_comb begin
    wire_flit_cleared = wire_flit;
    wire_flit_cleared[4*SLICE_BITS-1 -: 32] = '0;
  end

  always_ff @(posedge clk) begin
    if (g_module[0].u_module.word_slot & ~t2m_train & running) begin
      automatic int kind = g_module[3].u_module.t5_valid ? 0 : (g_module[3].u_module.replay_valid ? 1 : 2);
      wire_checks[kind] <= wire_checks[kind] + 1;
      if (serial_flit_crc(wire_flit_cleared) !== wire_flit[4*SLICE_BITS-1 -: 32]) begin
        failures <= failures + 1;
        $display("cycle %0d: %s flit at the pins carries CRC %h, serial CRC %h", cycle,
                 kind == 0 ? "new" : (kind == 1 ? "replayed" : "idle"),
                 wire_flit[4*SLICE_BITS-1 -: 32], serial_flit_crc(wire_flit_cleared));
      end
      sent_fields[g_module[0].u_module.tx_lwc] <= {t2m_tx_nak, t2m_tx_ackv, t2m_tx_ack};
    end
  end

  // follow the RX lwc of partition 0 from the read to R4
  logic [15:0] read_count [2];

  always_ff @(posedge clk) begin
    read_count[0] <= g_module[0].u_module.u_ctrl.rx_lwc;
    read_count[1] <= read_count[0];
  end

  // Watch the markers at the lane inputs after the arm, as the partition
  // does, and find each lane's gap distance: the words after the marker
  // before the first empty cycle, at most 15.
  logic gap_watch;
  int marker_arrival [MODULES][PHYS_LANES];
  int lane_gap [MODULES][PHYS_LANES];
  logic gap_open [MODULES][PHYS_LANES];

  always_ff @(posedge clk) begin
    for (int m = 0; m < MODULES; m++) begin
      for (int p = 0; p < PHYS_LANES; p++) begin
        if (gap_watch & lanes_on[m][p]) begin
          if (marker_arrival[m][p] < 0) begin
            if (phy_rx_valid[m][p] & (rx_count_tag[m][p] == 8'd0)) begin
              marker_arrival[m][p] <= cycle;
              lane_gap[m][p] <= 0;
              gap_open[m][p] <= 1'b1;
            end
          end else if (gap_open[m][p]) begin
            if (phy_rx_valid[m][p]) begin
              lane_gap[m][p] <= lane_gap[m][p] + 1;
              gap_open[m][p] <= lane_gap[m][p] < 14;
            end else begin
              gap_open[m][p] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // cancel the flit at T3 that the top saw valid in its T2 cycle
  logic cancel_armed;
  int cancelled;
  int retry_writes [MODULES];

  always_ff @(posedge clk) begin
    t2m_tx_cancel <= cancel_armed & m2t_tx_valid[0];
    if (cancel_armed & m2t_tx_valid[0]) begin
      cancel_armed <= 1'b0;
      cancelled <= cancelled + 1;
    end
  end

  for (genvar m = 0; m < MODULES; m++) begin : g_retry_count
    always_ff @(posedge clk) begin
      if (g_module[m].u_module.retry_write) begin
        retry_writes[m] <= retry_writes[m] + 1;
      end
    end
  end

  // top model: slot copy, grants, CRC combine, RX judge
  logic [4:0] slot;
  logic running;
  int granted;
  int flit_limit;
  int accepted;
  int delivered_count;
  logic delivered_last;
  logic [7:0] expected_seq;
  logic deliver;
  logic traffic;
  int crc_errors;
  int header_errors;
  int lane_errors;
  int first_accept;
  int first_deliver;
  int replay_seen;
  logic replay_judge;
  logic [SLICE_BITS-1:0] flits [FLITS][MODULES];

  assign deliver = t2m_rx_crc_ok & t2m_rx_data & (delivered_last ? t2m_rx_match_e1 : t2m_rx_match_e);

  always_ff @(posedge clk) begin
    if (t2m_tx_go) begin
      running <= 1'b1;
      slot <= '0;
    end else if (running) begin
      slot <= (slot == 5'd16) ? 5'd0 : slot + 1'b1;
    end
    t2m_tx_ready <= traffic & (granted < flit_limit) & (slot != 5'd9);
    if (traffic & (granted < flit_limit) & (slot != 5'd9)) begin
      granted <= granted + 1;
    end
    t2m_tx_crc <= tx_sum;
    t2m_rx_crc_ok <= rx_sum == 32'h0;
    t2m_rx_data <= m2t_rx_valid[0] & m2t_rx_hdr_ok[0] & (m2t_rx_type[0] == FLIT_DATA);
    t2m_rx_match_e <= m2t_rx_seq[0] == expected_seq;
    t2m_rx_match_e1 <= m2t_rx_seq[0] == expected_seq + 8'd1;
    delivered_last <= deliver;
    if (deliver) begin
      expected_seq <= expected_seq + 8'd1;
    end
  end

  // fabric side
  always_ff @(posedge clk) begin
    if (fab_tx_valid & fab_tx_ready[0]) begin
      if (accepted == 0) begin
        first_accept <= cycle;
      end
      accepted <= accepted + 1;
    end
  end

  assign fab_tx_valid = traffic & (accepted < flit_limit) & t2m_rst_n;

  // The fabric presents a cancelled flit's data again, to keep the order.
  for (genvar m = 0; m < MODULES; m++) begin : g_fabric
    assign fab_tx_data[m] = flits[(accepted - cancelled) % FLITS][m];
  end

  // TX training pattern of partition 0 against the protocol
  logic [15:0] tx_count;
  logic [22:0] reference_state [PHYS_LANES];
  logic [8*PHYS_LANES-1:0] reference_word;
  logic reference_due;
  int pattern_checks;

  always_ff @(posedge clk) begin
    if (t2m_tx_go) begin
      tx_count <= '0;
    end else if (running & (slot != 5'd16)) begin
      tx_count <= tx_count + 16'd1;
    end
    reference_due <= running & (slot != 5'd16) & t2m_train & ~t2m_tx_go;
    if (reference_due) begin
      pattern_checks <= pattern_checks + 1;
      for (int p = 0; p < PHYS_LANES; p++) begin
        if (lanes_on[0][p] && phy_tx_data[0][8*p +: 8] !== reference_word[8*p +: 8]) begin
          failures <= failures + 1;
          $display("cycle %0d lane %0d: pattern %h, expected %h", cycle, p, phy_tx_data[0][8*p +: 8], reference_word[8*p +: 8]);
        end
      end
    end
    if (running & (slot != 5'd16) & ~t2m_tx_go) begin
      for (int p = 0; p < PHYS_LANES; p++) begin
        logic [22:0] state;
        logic [7:0] pattern;
        logic bit_out;
        state = reference_state[p];
        if (tx_count[7:0] == 8'd0) begin
          reference_word[8*p +: 8] <= 8'hBC;
          reference_state[p] <= {7'(p), 16'h5A5A};
        end else if (tx_count[7:0] == 8'd1) begin
          reference_word[8*p +: 8] <= tx_count[15:8];
        end else begin
          for (int k = 0; k < 8; k++) begin
            bit_out = state[22] ^ state[17];
            pattern[k] = bit_out;
            state = {state[21:0], bit_out};
          end
          reference_word[8*p +: 8] <= pattern;
          reference_state[p] <= state;
        end
      end
    end
  end

  // checks on the received side
  always_ff @(posedge clk) begin
    if (traffic) begin
      if (m2t_rx_valid[0] & (rx_sum != 32'h0)) begin
        crc_errors <= crc_errors + 1;
      end
      if (m2t_rx_valid[0] & (~m2t_rx_hdr_ok[0]
          | ({m2t_rx_nak[0], m2t_rx_ackv[0], m2t_rx_ack[0]} != sent_fields[read_count[1]]))) begin
        header_errors <= header_errors + 1;
      end
      if (|m2t_lane_err) begin
        lane_errors <= lane_errors + 1;
      end
    end
    replay_judge <= 1'b0;
    if (m2t_rx_valid[0] & (m2t_rx_type[0] == FLIT_DATA) & (m2t_rx_seq[0] == 8'd2) & (delivered_count == FLITS)) begin
      replay_judge <= 1'b1;
    end
    if (replay_judge & t2m_rx_crc_ok & t2m_rx_data) begin
      replay_seen <= replay_seen + 1;
    end
    if (fab_rx_valid != 4'b0000) begin
      if (delivered_count == 0) begin
        first_deliver <= cycle;
      end
      if (fab_rx_valid != 4'b1111) begin
        failures <= failures + 1;
        $display("cycle %0d: slices delivered apart", cycle);
      end else begin
        for (int m = 0; m < MODULES; m++) begin
          if (fab_rx_data[m] !== flits[delivered_count % FLITS][m]) begin
            failures <= failures + 1;
            $display("cycle %0d: flit %0d slice %0d differs", cycle, delivered_count, m);
          end
        end
      end
      delivered_count <= delivered_count + 1;
    end
  end

  // register access, one partition at a time
  task automatic csr_write_to(input int m, input logic [7:0] addr, input logic [15:0] data);
    csr_valid[m] = 1'b1;
    csr_write = 1'b1;
    csr_addr = addr;
    csr_wdata = data;
    @(posedge clk);
    #1;
    csr_valid = '0;
    csr_write = 1'b0;
  endtask

  task automatic csr_read_from(input int m, input logic [7:0] addr, output logic [15:0] data);
    csr_valid[m] = 1'b1;
    csr_write = 1'b0;
    csr_addr = addr;
    @(posedge clk);
    #1;
    csr_valid = '0;
    @(posedge clk);
    #1;
    if (!m2t_csr_rvalid[m]) begin
      failures++;
      $display("register read of partition %0d: no data after 2 cycles", m);
    end
    data = m2t_csr_rdata[m];
  endtask

  task automatic tick(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic setup_partition(input int m);
    logic [79:0] mask;
    mask = 80'(lanes_on[m]);
    for (int k = 0; k < 5; k++) begin
      csr_write_to(m, 8'h00 + 8'(k), mask[16*k +: 16]);
      csr_write_to(m, 8'h08 + 8'(k), mask[16*k +: 16]);
    end
    for (int k = 0; k < 4; k++) begin
      csr_write_to(m, 8'h14 + 8'(k), {2'b00, maps[m]});
    end
    csr_write_to(m, 8'h1A, 16'h000C);
  endtask

  logic [15:0] value;
  logic [79:0] lock_mask;
  logic [15:0] switch_word;
  int last_marker;
  int marker_cycle [MODULES];
  int latest_arrival;
  logic [3:0] gap_trace [MODULES][18];
  int expected_gap;
  logic [3:0] read_gap;

  initial begin
    failures = 0;
    cycle = 0;
    rst_core_n = 1'b0;
    t2m_rst_n = 1'b0;
    t2m_train = 1'b0;
    t2m_tx_go = 1'b0;
    t2m_align_arm = 1'b0;
    t2m_rx_rd_go = 1'b0;
    t2m_rx_gap = 4'd15;
    t2m_rp_rd = 1'b0;
    cancel_armed = 1'b0;
    cancelled = 0;
    gap_watch = 1'b0;
    for (int m = 0; m < MODULES; m++) begin
      retry_writes[m] = 0;
      for (int p = 0; p < PHYS_LANES; p++) begin
        marker_arrival[m][p] = -1;
        gap_open[m][p] = 1'b0;
      end
    end
    for (int k = 0; k < 3; k++) begin
      wire_checks[k] = 0;
    end
    t2m_rp_addr = '0;
    csr_valid = '0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    traffic = 1'b0;
    running = 1'b0;
    slot = '0;
    granted = 0;
    flit_limit = FLITS;
    accepted = 0;
    delivered_count = 0;
    delivered_last = 1'b0;
    expected_seq = '0;
    crc_errors = 0;
    tx_crc_checks = 0;
    header_errors = 0;
    lane_errors = 0;
    replay_seen = 0;
    pattern_checks = 0;
    for (int f = 0; f < FLITS; f++) begin
      for (int m = 0; m < MODULES; m++) begin
        for (int w = 0; w < SLICE_BITS / 32; w++) begin
          flits[f][m][32*w +: 32] = $urandom;
        end
      end
      flits[f][0][31:0] = '0;
      flits[f][3][511:480] = '0;
    end

    // repairs: none, {5,6} with all spares on, {31,32} with spares 33 and 34 on, {32,33}
    lanes_on[0] = {{32{1'b1}}, 4'b0000, {32{1'b1}}};
    maps[0] = MAP_IDENTITY;
    lanes_on[1] = lanes_on[0];
    lanes_on[1][5] = 1'b0;
    lanes_on[1][6] = 1'b0;
    lanes_on[1][62] = 1'b0;
    lanes_on[1][61] = 1'b0;
    lanes_on[1][35:32] = 4'b1111;
    maps[1] = {7'd6, 7'd5};
    lanes_on[2] = lanes_on[0];
    lanes_on[2][31] = 1'b0;
    lanes_on[2][36] = 1'b0;
    lanes_on[2][33] = 1'b1;
    lanes_on[2][34] = 1'b1;
    maps[2] = {7'd32, 7'd31};
    lanes_on[3] = lanes_on[0];
    maps[3] = {7'd33, 7'd32};

    // reset
    tick(5);
    rst_core_n = 1'b1;
    t2m_rst_n = 1'b1;
    tick(2);
    $display("cycle %0d: reset released", cycle);

    // no control output unknown after reset
    for (int m = 0; m < MODULES; m++) begin
      if ((^{fab_tx_ready[m], fab_rx_valid[m], phy_tx_valid[m], m2t_rx_valid[m], m2t_rx_type[m], m2t_rx_hdr_ok[m],
             m2t_tx_valid[m], m2t_mark_first[m], m2t_mark_last[m], m2t_lane_err[m], m2t_csr_rvalid[m]}) === 1'bx) begin
        failures++;
        $display("partition %0d: a control output is unknown after reset", m);
      end
    end
    for (int m = 0; m < MODULES; m++) begin
      setup_partition(m);
    end
    $display("cycle %0d: lane enables and maps written", cycle);

    // training pattern
    t2m_train = 1'b1;
    t2m_tx_go = 1'b1;
    tick(1);
    t2m_tx_go = 1'b0;
    tick(100);
    gap_watch = 1'b1;
    t2m_align_arm = 1'b1;
    tick(1);
    t2m_align_arm = 1'b0;
    for (int m = 0; m < MODULES; m++) begin
      marker_cycle[m] = -1;
    end
    for (int t = 0; t < 600; t++) begin
      for (int m = 0; m < MODULES; m++) begin
        if (m2t_mark_last[m]) begin
          marker_cycle[m] = cycle;
        end
        if (marker_cycle[m] >= 0 && cycle - marker_cycle[m] <= 17) begin
          gap_trace[m][cycle - marker_cycle[m]] = m2t_gap_dist[m];
        end
      end
      tick(1);
    end
    last_marker = 0;
    for (int m = 0; m < MODULES; m++) begin
      $display("partition %0d: last marker pulse in cycle %0d", m, marker_cycle[m]);
      if (marker_cycle[m] < 0) begin
        failures++;
      end
      if (marker_cycle[m] > last_marker) begin
        last_marker = marker_cycle[m];
      end
    end

    gap_watch = 1'b0;

    // Each partition reports the smallest gap distance of the lanes whose
    // marker came last. The read gap follows the smallest of the partitions
    // whose last marker came last.
    read_gap = 4'd15;
    for (int m = 0; m < MODULES; m++) begin
      latest_arrival = -1;
      expected_gap = 15;
      for (int p = 0; p < PHYS_LANES; p++) begin
        if (lanes_on[m][p] && marker_arrival[m][p] > latest_arrival) begin
          latest_arrival = marker_arrival[m][p];
        end
      end
      for (int p = 0; p < PHYS_LANES; p++) begin
        if (lanes_on[m][p] && marker_arrival[m][p] == latest_arrival && lane_gap[m][p] < expected_gap) begin
          expected_gap = lane_gap[m][p];
        end
      end
      $display("partition %0d: gap distance %0d, expected %0d", m, m2t_gap_dist[m], expected_gap);
      if (m2t_gap_dist[m] !== 4'(expected_gap) || expected_gap == 15) begin
        failures++;
      end

      // 15 with the marker pulse, then 0, then one more per written word
      for (int k = 0; k <= 17; k++) begin
        if (gap_trace[m][k] !== ((k == 0) ? 4'd15 : 4'((k - 1 < expected_gap) ? k - 1 : expected_gap))) begin
          failures++;
          $display("partition %0d: gap distance %0d in cycle %0d after the marker pulse", m, gap_trace[m][k], k);
        end
      end
      if (marker_cycle[m] == last_marker && m2t_gap_dist[m] < read_gap) begin
        read_gap = m2t_gap_dist[m];
      end
    end
    if (read_gap == 4'd15) begin
      failures++;
    end
    if ($test$plusargs("fixed_gap")) begin
      read_gap = 4'd15;
    end
    t2m_rx_gap = read_gap;
    $display("cycle %0d: read gap after lwc[3:0] = %0d", cycle, read_gap);

    // Start the reads at the next marker of the latest lane. The partition
    // reads slot 0 two cycles after t2m_rx_rd_go.
    while (cycle < last_marker + 272 + 270) begin
      tick(1);
    end
    t2m_rx_rd_go = 1'b1;
    tick(1);
    t2m_rx_rd_go = 1'b0;
    $display("cycle %0d: read schedule started", cycle);
    tick(300);

    // every enabled lane locked, no errors
    for (int m = 0; m < MODULES; m++) begin
      for (int k = 0; k < 5; k++) begin
        csr_read_from(m, 8'h20 + 8'(k), value);
        lock_mask[16*k +: 16] = value;
      end
      if (lock_mask[PHYS_LANES-1:0] !== lanes_on[m]) begin
        failures++;
        $display("partition %0d: lock %h, enabled %h", m, lock_mask[PHYS_LANES-1:0], lanes_on[m]);
      end
      for (int k = 0; k < 5; k++) begin
        csr_read_from(m, 8'h28 + 8'(k), value);
        if (value != 16'h0) begin
          failures++;
          $display("partition %0d: FIFO errors %h in register %0d", m, value, k);
        end
      end
      for (int p = 0; p < PHYS_LANES; p++) begin
        csr_read_from(m, 8'h40 + 8'(p), value);
        if (value != 16'h0) begin
          failures++;
          $display("partition %0d lane %0d: %0d pattern errors", m, p, value);
        end
      end
      csr_read_from(m, 8'h1E, value);
      if (value != 16'h3) begin
        failures++;
        $display("partition %0d: status %h", m, value);
      end
    end
    $display("cycle %0d: lock, FIFO errors and error counts checked, %0d TX pattern words checked", cycle, pattern_checks);
    if (pattern_checks < 1000) begin
      failures++;
    end

    // flits
    t2m_train = 1'b0;
    tick(20);
    traffic = 1'b1;
    tick(80);
    $display("cycle %0d: %0d flits accepted, %0d delivered", cycle, accepted, delivered_count);
    $display("fabric accept to delivery: %0d cycles", first_deliver - first_accept);
    if (delivered_count != FLITS) begin
      failures++;
    end

    // replay sequence 2 into a word slot
    while (slot == 5'd15 || slot == 5'd16) begin
      tick(1);
    end
    t2m_rp_rd = 1'b1;
    t2m_rp_addr = 6'd2;
    tick(1);
    t2m_rp_rd = 1'b0;
    tick(20);
    if (replay_seen != 1) begin
      failures++;
      $display("replayed flit 2 seen with good CRC %0d times", replay_seen);
    end
    if (delivered_count != FLITS) begin
      failures++;
      $display("replayed flit delivered again");
    end
    $display("cycle %0d: replay checked", cycle);

    // Bring up spare 32 of partition 0 under traffic, its far end 100 cycles
    // late. The lane restarts itself when it is enabled and after each error
    // until it locks, with no arm, which would stop the read schedule. It
    // must lock within the trainer's wait and report no error.
    csr_write_to(0, 8'h02, 16'hFFF1);
    tick(100);
    csr_write_to(0, 8'h0A, 16'hFFF1);
    tick(SPARE_LOCK_CYCLES - 100);
    csr_read_from(0, 8'h22, value);
    if (value != 16'hFFF1) begin
      failures++;
      $display("spare 32: lock register %h", value);
    end
    csr_read_from(0, 8'h1E, value);
    if (value != 16'h3) begin
      failures++;
      $display("spare 32: status %h, read schedule stopped", value);
    end
    csr_read_from(0, 8'h2A, value);
    if (value != 16'h0) begin
      failures++;
      $display("spare 32: FIFO errors %h", value);
    end
    csr_read_from(0, 8'h60, value);
    if (value != 16'h0) begin
      failures++;
      $display("spare 32: %0d pattern errors", value);
    end
    $display("cycle %0d: spare 32 of partition 0 locked, %0d lane error cycles so far", cycle, lane_errors);

    // commit map {127, 5} on half 0 at a common word W
    csr_read_from(0, 8'h1D, value);
    switch_word = value + 16'd200;
    csr_write_to(0, 8'h14, {2'b00, 7'd127, 7'd5});
    csr_write_to(0, 8'h16, {2'b00, 7'd127, 7'd5});
    csr_write_to(0, 8'h18, switch_word);
    csr_write_to(0, 8'h19, switch_word);
    csr_write_to(0, 8'h1A, 16'h0003);
    tick(300);
    csr_read_from(0, 8'h1A, value);
    if (value != 16'h0) begin
      failures++;
      $display("map switch still armed: %h", value);
    end
    csr_read_from(0, 8'h10, value);
    if (value != {2'b00, 7'd127, 7'd5}) begin
      failures++;
      $display("RX map of half 0 is %h", value);
    end
    $display("cycle %0d: map switched at word %0d", cycle, switch_word);

    // lane 5 is free now
    csr_write_to(0, 8'h00, 16'hFFDF);
    csr_write_to(0, 8'h08, 16'hFFDF);
    flit_limit = 2 * FLITS;
    tick(80);
    $display("cycle %0d: %0d flits delivered", cycle, delivered_count);
    if (delivered_count != 2 * FLITS) begin
      failures++;
    end

    // Cancel the next flit at T3. Its slot must carry an idle flit with a
    // good CRC, and no partition may write it to the retry buffer.
    for (int m = 0; m < MODULES; m++) begin
      retry_writes[m] = 0;
    end
    cancel_armed = 1'b1;
    flit_limit = 2 * FLITS + 1;
    tick(80);
    $display("cycle %0d: %0d flit cancelled, %0d delivered, retry writes %0d %0d %0d %0d", cycle, cancelled,
             delivered_count, retry_writes[0], retry_writes[1], retry_writes[2], retry_writes[3]);
    if (cancelled != 1 || delivered_count != 2 * FLITS) begin
      failures++;
    end
    for (int m = 0; m < MODULES; m++) begin
      if (retry_writes[m] != 0) begin
        failures++;
      end
    end

    // reload the sequence, as before TX_START, and send the flit again
    for (int m = 0; m < MODULES; m++) begin
      csr_write_to(m, 8'h1B, 16'(2 * FLITS));
    end
    flit_limit = 2 * FLITS + 2;
    tick(80);
    $display("cycle %0d: %0d flits delivered after the sequence reload", cycle, delivered_count);
    if (delivered_count != 2 * FLITS + 1) begin
      failures++;
    end

    $display("%0d TX flit CRCs checked against the serial CRC", tx_crc_checks);
    if (tx_crc_checks == 0) begin
      failures++;
    end
    $display("flit CRCs at the pins checked: %0d new, %0d replayed, %0d idle", wire_checks[0], wire_checks[1],
             wire_checks[2]);
    if (wire_checks[0] == 0 || wire_checks[1] == 0 || wire_checks[2] == 0) begin
      failures++;
    end
    if (crc_errors != 0 || header_errors != 0 || lane_errors != 0) begin
      failures++;
      $display("traffic: %0d CRC errors, %0d header errors, %0d lane error cycles", crc_errors, header_errors, lane_errors);
    end

    // raw reset forces the handshakes low at once
    rst_core_n = 1'b0;
    #1;
    if (fab_tx_ready != 4'b0000 || fab_rx_valid != 4'b0000 || phy_tx_valid[0] != '0) begin
      failures++;
      $display("raw reset did not force the handshake outputs low");
    end

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
