// Two dies train against each other

`timescale 1ps / 1ps

module sb_train_tb;

  import d2d_pkg::*;

  localparam int HALF = 470;
  localparam int SIDEBAND_DELAY = 10;
  localparam int LIMIT = 200_000;

  // die 1 receives with lanes 5 and 6 of partition 1 and lane 40 of partition 2 bad
  localparam logic [3:0][67:0] BAD_NONE = '0;
  localparam logic [3:0][67:0] BAD_DIE1 = {68'd0, 68'd1 << 40, (68'd1 << 5) | (68'd1 << 6), 68'd0};
  localparam logic [13:0] MAP_5_6 = {7'd6, 7'd5};
  localparam logic [13:0] MAP_27 = {NO_LANE, 7'd27};
  localparam logic [13:0] MAP_10 = {NO_LANE, 7'd10};
  localparam logic [3:0][15:0] SPARES = {16'hFFF0, 16'hFFF8, 16'hFFF3, 16'hFFF0};
  // RX lanes 32 to 47 that the maps use: the spares above, less lane 40 of partition 2, which MAP_27 maps out
  localparam logic [3:0][15:0] RX_USED = {16'hFFF0, 16'hFEF8, 16'hFFF3, 16'hFFF0};

  // marker skew per partition, in cycles: die 1 has partition 3 past the cap
  localparam logic [3:0][3:0] FIRST_SKEW [2] = '{{4'd1, 4'd0, 4'd1, 4'd0}, {4'd2, 4'd1, 4'd0, 4'd1}};
  localparam logic [3:0][3:0] LAST_SKEW [2] = '{{4'd2, 4'd1, 4'd2, 4'd1}, {4'd6, 4'd2, 4'd1, 4'd2}};

  // gap distance that each partition reports for its last lane
  localparam logic [3:0][3:0] GAP_DIST [2] = '{{4'd3, 4'd9, 4'd5, 4'd1}, {4'd0, 4'd7, 4'd2, 4'd4}};

  // retry state that the register block sees, so that a clear shows in its counter
  localparam logic [6:0] UNACKED = 7'd5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic die_reset [2] = '{1'b0, 1'b0};

  always #(HALF) clk = !clk;

  logic        tx_word [2];
  logic [15:0] tx_lwc [2];
  logic [31:0] sb_data [2];
  logic        sb_valid [2];
  logic [SIDEBAND_DELAY-1:0] sb_line_valid [2];
  logic [31:0] sb_line_data [2][SIDEBAND_DELAY];

  logic        bus_req [2];
  logic        bus_write [2];
  logic [9:0]  bus_addr [2];
  logic [31:0] bus_wdata [2];
  logic        bus_done [2];
  logic [31:0] bus_rdata [2];

  logic        link_up [2];
  logic        rx_flit_on [2];
  logic [3:0]  train_state [2];
  logic [111:0] rx_maps [2];
  logic [111:0] tx_maps [2];
  logic [3:0][3:0][13:0] active_maps [2];
  logic [3:0][15:0] rx_switch_lwc [2];
  logic [3:0][15:0] tx_switch_lwc [2];
  logic [3:0][7:0]  tx_seq_written [2];
  logic        commit_done [2];
  logic        tx_hold [2];
  logic        seq_lost [2];
  int unsigned seq_clears [2] = '{0, 0};
  int unsigned hold_rises [2] = '{0, 0};
  int unsigned hold_cycles [2] = '{0, 0};
  int unsigned hold_longest [2] = '{0, 0};
  logic [7:0]  drop_every [2] = '{8'h00, 8'h00};
  int unsigned gap_checks [2] = '{0, 0};

  int unsigned failures = 0;
  logic        bad_expect;
  int          drop_at [2] = '{-1, -1};
  logic [7:0]  drop_opcode [2] = '{8'h00, 8'h00};
  logic        dropping [2] = '{1'b0, 1'b0};
  int          sent_words [2] = '{0, 0};
  int unsigned link_drops [2] = '{0, 0};
  logic [3:0][3:0] spare_on_sent [2];

  // find the spares that a map uses, bit i for lane 32 + i of its half
  function automatic logic [1:0] used_spares(input logic [13:0] map);
    logic [6:0] b0;
    logic [6:0] b1;
    b0 = map[6:0];
    b1 = map[13:7];
    return {b0 != 7'd33 && b1 != 7'd33 && b0 < 7'd33 && b1 < 7'd33,
            b0 != 7'd32 && b1 != 7'd32 && (b0 < 7'd32 || b1 < 7'd32)};
  endfunction

  for (genvar e = 0; e < 2; e++) begin : g_die
    logic        die_rst_n;
    logic        seq_clear;
    logic [3:0]  rx_gap;
    logic        train_mode;
    logic        tx_go;
    logic        align_arm;
    logic        rx_rd_go;
    logic [15:0] tx_flit_w;
    logic [3:0]  mark_first;
    logic [3:0]  mark_last;
    logic        rx_word;
    logic [15:0] rx_lwc;
    logic        link_en;
    logic        sw_retrain;
    logic        sw_commit;
    logic [7:0]  err_thresh;
    logic [7:0]  train_tx_seq;
    logic        train_fail;
    logic [3:0]  fail_code;
    logic        commit_busy;
    logic        ev_train_fail;
    logic        ev_commit_abort;
    logic        ev_lane_err;
    logic        map_wr;
    logic        map_tx;
    logic [1:0]  map_mod;
    logic        map_half;
    logic [13:0] map_value;
    logic        pt_valid;
    logic        pt_write;
    logic [3:0]  pt_mods;
    logic [7:0]  pt_addr;
    logic [15:0] pt_wdata;
    logic        pt_ready;
    logic        pt_rvalid;
    logic [63:0] pt_rdata;
    logic [3:0]  csr_valid;
    logic        csr_write;
    logic [7:0]  csr_addr;
    logic [15:0] csr_wdata;
    logic [3:0]  csr_rvalid;
    logic [63:0] csr_rdata;
    logic [63:0] model_rdata;
    logic [63:0] carrying;
    logic        req_valid;
    logic [7:0]  req_opcode;
    logic [39:0] req_payload;
    logic        req_cancel;
    logic        req_ready;
    logic        resp_valid;
    logic [3:0]  resp_status;
    logic [39:0] resp_payload;
    logic        ind_valid;
    logic [7:0]  ind_opcode;
    logic [39:0] ind_payload;
    logic        ind_done;
    logic [3:0]  ind_status;
    logic        ind_waiting;
    logic        param_again;
    logic        mb_tx_start;
    logic [7:0]  mb_tx_last;
    logic        mb_tx_busy;
    logic        mb_tx_done;
    logic        mb_rx_full;
    logic        mb_rx_done;
    logic [7:0]  mb_rx_last;
    logic        mem_req;
    logic        mem_write;
    logic        mem_rx;
    logic [7:0]  mem_addr;
    logic [31:0] mem_wdata;
    logic        mem_ack;
    logic [31:0] mem_rdata;
    logic        ev_sb_crc;
    logic        ev_sb_unexp;
    logic        ev_sb_resend;
    logic        irq;
    logic [15:0] cfg_replay_timeout;
    logic [15:0] cfg_nak_timeout;
    logic [7:0]  cfg_retrain_limit;
    logic [7:0]  cfg_holdoff;

    d2d_train u_train (
      .clk             (clk),
      .rst_n           (die_rst_n),
      .train_mode      (train_mode),
      .tx_go           (tx_go),
      .align_arm       (align_arm),
      .rx_rd_go        (rx_rd_go),
      .rx_gap          (rx_gap),
      .link_up         (link_up[e]),
      .tx_flit_w       (tx_flit_w),
      .rx_flit_on      (rx_flit_on[e]),
      .rx_flit_armed   (),
      .rx_flit_w       (),
      .tx_hold         (tx_hold[e]),
      .retrain_req     (1'b0),
      .fab_err         (1'b0),
      .mark_first      (mark_first),
      .mark_last       (mark_last),
      .lane_err        (4'd0),
      .gap_dist        (GAP_DIST[e]),
      .tx_slot_word    (tx_word[e]),
      .tx_lwc          (tx_lwc[e]),
      .rx_lwc          (rx_lwc),
      .rx_word         (rx_word),
      .link_en         (link_en),
      .sw_retrain      (sw_retrain),
      .sw_commit       (sw_commit),
      .err_thresh      (err_thresh),
      .rx_maps         (rx_maps[e]),
      .tx_maps         (tx_maps[e]),
      .tx_seq          (train_tx_seq),
      .train_state     (train_state[e]),
      .train_fail      (train_fail),
      .fail_code       (fail_code),
      .commit_busy     (commit_busy),
      .ev_train_fail   (ev_train_fail),
      .ev_commit_done  (commit_done[e]),
      .ev_commit_abort (ev_commit_abort),
      .ev_lane_err     (ev_lane_err),
      .seq_lost        (seq_lost[e]),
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

    d2d_sideband u_sideband (
      .clk             (clk),
      .rst_n           (die_rst_n),
      .phy_sb_tx_data  (sb_data[e]),
      .phy_sb_tx_valid (sb_valid[e]),
      .phy_sb_tx_ready (1'b1),
      .phy_sb_rx_data  (sb_line_data[1-e][SIDEBAND_DELAY-1]),
      .phy_sb_rx_valid (sb_line_valid[1-e][SIDEBAND_DELAY-1]),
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
      .seq_lost        (seq_lost[e]),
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

    d2d_csr u_csr (
      .clk                (clk),
      .rst_n              (die_rst_n),
      .bus_req            (bus_req[e]),
      .bus_write          (bus_write[e]),
      .bus_addr           (bus_addr[e]),
      .bus_wdata          (bus_wdata[e]),
      .bus_done           (bus_done[e]),
      .bus_rdata          (bus_rdata[e]),
      .irq                (irq),
      .cfg_replay_timeout (cfg_replay_timeout),
      .cfg_nak_timeout    (cfg_nak_timeout),
      .cfg_retrain_limit  (cfg_retrain_limit),
      .cfg_holdoff        (cfg_holdoff),
      .ev_crc_err         (1'b0),
      .ev_nak_sent        (1'b0),
      .ev_nak_rcvd        (1'b0),
      .ev_replay          (1'b0),
      .ev_retrain         (1'b0),
      .ev_seq_drop        (1'b0),
      .tx_seq             (8'h2A),
      .rx_expected        (8'd0),
      .unacked            (UNACKED),
      .fab_err            (1'b0),
      .ev_tx_cancel       (1'b0),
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
      .rx_maps            (rx_maps[e]),
      .tx_maps            (tx_maps[e]),
      .train_tx_seq       (train_tx_seq),
      .train_state        (train_state[e]),
      .train_fail         (train_fail),
      .fail_code          (fail_code),
      .commit_busy        (commit_busy),
      .link_up            (link_up[e]),
      .rx_flit_on         (rx_flit_on[e]),
      .tx_hold            (tx_hold[e]),
      .ev_train_fail      (ev_train_fail),
      .ev_commit_done     (commit_done[e]),
      .ev_commit_abort    (ev_commit_abort),
      .ev_lane_err        (ev_lane_err),
      .seq_lost           (seq_lost[e]),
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

    sb_die_model #(
      .BAD_LANES  (e == 1 ? BAD_DIE1 : BAD_NONE),
      .FIRST_SKEW (FIRST_SKEW[e]),
      .LAST_SKEW  (LAST_SKEW[e])
    ) u_model (
      .clk            (clk),
      .rst_n          (die_rst_n),
      .tx_go          (tx_go),
      .align_arm      (align_arm),
      .rx_rd_go       (rx_rd_go),
      .far_tx_word    (tx_word[1-e]),
      .far_tx_lwc     (tx_lwc[1-e]),
      .tx_slot_word   (tx_word[e]),
      .tx_lwc         (tx_lwc[e]),
      .rx_word        (rx_word),
      .rx_lwc         (rx_lwc),
      .mark_first     (mark_first),
      .mark_last      (mark_last),
      .csr_valid      (csr_valid),
      .csr_write      (csr_write),
      .csr_addr       (csr_addr),
      .csr_wdata      (csr_wdata),
      .csr_rvalid     (csr_rvalid),
      .csr_rdata      (model_rdata),
      .active_maps    (active_maps[e]),
      .rx_switch_lwc  (rx_switch_lwc[e]),
      .tx_switch_lwc  (tx_switch_lwc[e]),
      .tx_seq_written (tx_seq_written[e])
    );

    assign die_rst_n = rst_n && !die_reset[e];

    // count sequence clears and the transmitter's holds
    logic hold_last = 1'b0;
    int unsigned hold_length;

    always @(posedge clk) begin
      if (seq_clear) begin
        seq_clears[e]++;
      end
      if (tx_hold[e] === 1'b1 && !hold_last) begin
        hold_rises[e]++;
        hold_length = 0;
      end
      if (tx_hold[e] === 1'b1) begin
        hold_cycles[e]++;
        hold_length++;
        if (hold_length > hold_longest[e]) begin
          hold_longest[e] = hold_length;
        end
      end
      hold_last <= tx_hold[e] === 1'b1;
    end

    // A spare that the active RX map uses carries flits once the link is
    // up, so its checker shows no lock. Clear it in RX_LOCK of lanes 32 to 47.
    always_comb begin
      carrying = '0;
      for (int m = 0; m < 4; m++) begin
        carrying[16*m +: 2] = used_spares(active_maps[e][m][0]);
        carrying[16*m + 3] = used_spares(active_maps[e][m][1])[0];
        carrying[16*m + 2] = used_spares(active_maps[e][m][1])[1];
      end
      csr_rdata = model_rdata;
      if (link_up[e] && u_model.read_addr[1] == 8'h22) begin
        csr_rdata = model_rdata & ~carrying;
      end
    end

    // record the spares that each SPARE_ON names
    always @(posedge clk) begin
      if (!rst_n) begin
        spare_on_sent[e] <= '0;
      end else if (req_valid && req_ready && req_opcode == SB_SPARE_ON) begin
        spare_on_sent[e][req_payload[37:36]] <= req_payload[19:16];
      end
    end

    // sideband line to the other die, dropping a chosen message
    logic last_link_up = 1'b0;

    always @(posedge clk) begin
      if (sb_valid[e] && sent_words[e] % 2 == 0) begin
        dropping[e] = sent_words[e] / 2 == drop_at[e]
                             || (drop_opcode[e] != 8'h00 && sb_data[e][31:24] == drop_opcode[e])
                             || (drop_every[e] != 8'h00 && sb_data[e][31:24] == drop_every[e]);
        if (dropping[e]) begin
          $display("  die %0d: message %0d, opcode 0x%02x, dropped on the line", e, sent_words[e] / 2, sb_data[e][31:24]);
          drop_opcode[e] = 8'h00;
        end
      end
      if (sb_valid[e]) begin
        sent_words[e]++;
      end
      if (link_up[e] === 1'b0 && last_link_up) begin
        link_drops[e]++;
      end
      last_link_up <= link_up[e];
      sb_line_valid[e] <= {sb_line_valid[e][SIDEBAND_DELAY-2:0], sb_valid[e] && !dropping[e]};
      sb_line_data[e][0] <= sb_data[e];
      for (int i = 1; i < SIDEBAND_DELAY; i++) begin
        sb_line_data[e][i] <= sb_line_data[e][i-1];
      end
    end

    // check the read start and the gap phase against the markers of the last arm
    int unsigned cycle;
    int unsigned first_seen;
    int unsigned last_seen;
    int unsigned last_cycle [4];
    logic        any_first;
    int unsigned want_go;
    int unsigned decision;
    logic [3:0]  want_gap;

    always @(posedge clk) begin
      cycle <= cycle + 1;
      if (align_arm) begin
        any_first <= 1'b0;
        for (int m = 0; m < 4; m++) begin
          last_cycle[m] <= 0;
        end
      end else if (|mark_first && !any_first) begin
        any_first <= 1'b1;
        first_seen <= cycle;
        last_seen <= cycle;
      end
      for (int m = 0; m < 4; m++) begin
        if (mark_last[m] && (any_first || |mark_first)) begin
          last_cycle[m] <= cycle;
        end
      end
      if (|mark_last && any_first) begin
        last_seen <= cycle;
      end
      if (rx_rd_go && rst_n) begin
        decision = last_seen - first_seen < DESKEW_DEPTH - 1 ? last_seen : first_seen + DESKEW_DEPTH - 1;
        want_gap = 4'd15;
        for (int m = 0; m < 4; m++) begin
          if (last_cycle[m] == decision && GAP_DIST[e][m] < want_gap) begin
            want_gap = GAP_DIST[e][m];
          end
        end
        gap_checks[e]++;
        if (rx_gap == want_gap) begin
          $display("  ok: die %0d gap phase %0d from the partitions of the decision cycle", e, rx_gap);
        end else begin
          $display("FAIL: die %0d gap phase %0d, expected %0d", e, rx_gap, want_gap);
          failures++;
        end
      end
      if (rx_rd_go && rst_n) begin
        want_go = (last_seen - first_seen < DESKEW_DEPTH - 1 ? last_seen : first_seen + DESKEW_DEPTH - 1) + READ_GO_DELAY;
        if (cycle == want_go) begin
          $display("  ok: die %0d read start %0d cycles after the first marker", e, cycle - first_seen);
        end else begin
          $display("FAIL: die %0d read start %0d cycles after the first marker, expected %0d", e,
                   cycle - first_seen, want_go - first_seen);
          failures++;
        end
      end
    end

    // report the phases
    logic [3:0] last_state;

    always @(posedge clk) begin
      last_state <= train_state[e];
      if (rst_n && train_state[e] != last_state) begin
        $display("  die %0d: TRAIN_STATE %0d at %0t", e, train_state[e], $time);
      end
    end
  end

  task automatic check(input string name, input logic good);
    if (good) begin
      $display("  ok: %s", name);
    end else begin
      $display("FAIL: %s", name);
      failures++;
    end
  endtask

  // one register access at a die's top registers
  task automatic register(input int e, input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(negedge clk);
    bus_req[e] = 1'b1;
    bus_write[e] = write;
    bus_addr[e] = address[11:2];
    bus_wdata[e] = data;
    @(negedge clk);
    bus_req[e] = 1'b0;
    while (!bus_done[e]) begin
      @(negedge clk);
    end
    read_data = bus_rdata[e];
  endtask

  function automatic logic [13:0] map_of(input logic [111:0] maps, input int m, input int h);
    return maps[28*m + 14*h +: 14];
  endfunction

  int          cycles;
  logic [31:0] value;
  logic [13:0] want;

  initial begin
    bad_expect = $test$plusargs("bad_expect");
    for (int e = 0; e < 2; e++) begin
      bus_req[e] = 1'b0;
      bus_write[e] = 1'b0;
      bus_addr[e] = '0;
      bus_wdata[e] = '0;
    end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;

    $display("sb_train: both dies train from reset");
    cycles = 0;
    while (!(link_up[0] && link_up[1] && rx_flit_on[0] && rx_flit_on[1]) && cycles < LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    check($sformatf("both links up after %0d cycles", cycles), cycles < LIMIT);

    for (int m = 0; m < 4; m++) begin
      for (int h = 0; h < 2; h++) begin
        want = MAP_IDENTITY;
        if (m == 1 && h == 0) begin
          want = bad_expect ? MAP_27 : MAP_5_6;
        end
        if (m == 2 && h == 1) begin
          want = MAP_27;
        end
        check($sformatf("die 1 RX map %0d.%0d is 0x%04x", m, h, want),
              map_of(rx_maps[1], m, h) == want && active_maps[1][m][h] == want);
        check($sformatf("die 0 TX map %0d.%0d follows", m, h),
              map_of(tx_maps[0], m, h) == want && active_maps[0][m][2 + h] == want);
        check($sformatf("die 0 RX map %0d.%0d stays identity", m, h), active_maps[0][m][h] == MAP_IDENTITY);
      end
      check($sformatf("partition %0d switched at one W at both ends", m), rx_switch_lwc[1][m] == tx_switch_lwc[0][m]);
      check($sformatf("partition %0d spares on only where a map selects them, mapped-out lanes off", m),
            g_die[0].u_model.regs[8'h0A][m] == SPARES[m] && g_die[1].u_model.regs[8'h02][m] == RX_USED[m]
            && g_die[1].u_model.regs[8'h0A][m] == 16'hFFF0 && g_die[0].u_model.regs[8'h02][m] == 16'hFFF0);
      check($sformatf("partition %0d TX_SEQ written", m), tx_seq_written[0][m] == 8'h2A && tx_seq_written[1][m] == 8'h2A);
    end

    for (int e = 0; e < 2; e++) begin
      check($sformatf("die %0d cleared its retry state once after the reset", e), seq_clears[e] == 1);
      register(e, 1'b0, 12'h008, '0, value);
      check($sformatf("die %0d STATUS.SEQ_LOST is clear", e), !value[14]);
      register(e, 1'b0, 12'h06C, '0, value);
      check($sformatf("die %0d counted %0d discarded flits", e, value), value == 32'(UNACKED));
      register(e, 1'b0, 12'h00C, '0, value);
      check($sformatf("die %0d IRQ_STATUS.SEQ_LOST is set", e), value[11]);
      check($sformatf("die %0d gap phase checked", e), gap_checks[e] >= 1);
    end

    // The resend time is longer than the lead less the margin, so the lost
    // answer ends the first attempt at the margin and a second one commits.
    $display("sb_train: commit a map under traffic at die 0, one MAP_REQ answer lost");
    drop_opcode[1] = 8'h86;
    register(0, 1'b1, 12'h080, {2'd0, MAP_IDENTITY, 2'd0, MAP_10}, value);
    register(0, 1'b1, 12'h004, 32'h0000_0005, value);
    cycles = 0;
    while (!commit_done[0] && cycles < LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    check($sformatf("commit done after %0d cycles", cycles), cycles < LIMIT);
    check("die 0 RX map 0.0 switched", active_maps[0][0][0] == MAP_10);
    check("die 1 TX map 0.0 switched", active_maps[1][0][2] == MAP_10);
    check("both ends switched at one W", rx_switch_lwc[0][0] == tx_switch_lwc[1][0]);
    check("die 1 shows the new TX map", map_of(tx_maps[1], 0, 0) == MAP_10);
    check("link stayed up", link_up[0] && link_up[1]);
    register(0, 1'b0, 12'h068, '0, value);
    check($sformatf("die 0 ended the attempt at the margin instead of resending (%0d resends)", value), value == 0);
    check("new spare enabled at both ends",
          g_die[0].u_model.regs[8'h02][0] == 16'hFFF1 && g_die[1].u_model.regs[8'h0A][0] == 16'hFFF1);
    register(0, 1'b0, 12'h008, '0, value);
    check("STATUS shows link up, not busy", value[3:0] == 4'd9 && value[4] && !value[7]);
    check($sformatf("die 1 held its transmitter once, for %0d cycles", hold_longest[1]),
          hold_rises[1] == 1 && hold_longest[1] > 0 && hold_longest[1] < SB_RESEND_CYCLES);
    check("die 1 released the hold on COMMIT_DONE", !tx_hold[1]);
    check("die 0 never held its transmitter", hold_rises[0] == 0);
    check("no retry state cleared by the commit", seq_clears[0] == 1 && seq_clears[1] == 1);

    $display("sb_train: software retrain at die 1, one sideband message of die 0 lost");
    drop_at[0] = sent_words[0] / 2 + 2;
    register(1, 1'b1, 12'h004, 32'h0000_0003, value);
    cycles = 0;
    while (!(link_drops[0] == 1 && link_drops[1] == 1 && link_up[0] && link_up[1] && rx_flit_on[0] && rx_flit_on[1])
           && cycles < LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    check($sformatf("both dies retrained and up after %0d cycles", cycles), cycles < LIMIT);
    check("retraining computed die 0 RX maps afresh", active_maps[0][0][0] == MAP_IDENTITY);
    check("die 1 RX maps found again", active_maps[1][1][0] == MAP_5_6 && active_maps[1][2][1] == MAP_27);
    check("die 0 TX maps follow", active_maps[0][1][2] == MAP_5_6 && active_maps[0][2][3] == MAP_27);
    register(0, 1'b0, 12'h068, '0, value);
    check($sformatf("die 0 resent after the loss (%0d resends in all)", value), value >= 1);
    check("a retrain keeps the retry state", seq_clears[0] == 1 && seq_clears[1] == 1);

    // Die 1 uses spares in partitions 1 and 2, which carry flits and show no
    // lock. The commit adds spare 32 of partition 0 and must keep the others.
    $display("sb_train: commit a map under traffic at die 1 while spares carry flits, COMMIT_DONE lost once");
    drop_opcode[1] = SB_COMMIT_DONE;
    register(1, 1'b1, 12'h080, {2'd0, MAP_IDENTITY, 2'd0, MAP_10}, value);
    register(1, 1'b1, 12'h004, 32'h0000_0005, value);
    cycles = 0;
    while (!commit_done[1] && !g_die[1].ev_commit_abort && cycles < LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    check($sformatf("commit done, not aborted, after %0d cycles", cycles), commit_done[1]);
    check("SPARE_ON names only the added spare",
          spare_on_sent[1] == {4'h0, 4'h0, 4'h0, 4'h1});
    check("die 1 RX map 0.0 switched, spare maps kept", active_maps[1][0][0] == MAP_10
          && active_maps[1][1][0] == MAP_5_6 && active_maps[1][2][1] == MAP_27);
    check("die 0 TX map 0.0 switched", active_maps[0][0][2] == MAP_10);
    check("added spare on at both ends, spares in use kept",
          g_die[1].u_model.regs[8'h02][0] == 16'hFFF1 && g_die[0].u_model.regs[8'h0A][0] == 16'hFFF1
          && g_die[1].u_model.regs[8'h02][1] == RX_USED[1] && g_die[1].u_model.regs[8'h02][2] == RX_USED[2]);
    check("link stayed up", link_up[0] && link_up[1]);
    check($sformatf("die 0 held its transmitter until the resent COMMIT_DONE, %0d cycles", hold_longest[0]),
          hold_rises[0] == 1 && hold_longest[0] > SB_RESEND_CYCLES && hold_longest[0] < HOLD_TIMEOUT && !tx_hold[0]);

    $display("sb_train: reset die 1 alone");
    die_reset[1] = 1'b1;
    repeat (4) @(posedge clk);
    die_reset[1] = 1'b0;
    cycles = 0;
    while (!(link_up[0] && link_up[1] && rx_flit_on[0] && rx_flit_on[1]) && cycles < LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    check($sformatf("both links up again after %0d cycles", cycles), cycles < LIMIT);
    check($sformatf("die 0 cleared its retry state for the far flag (%0d clears)", seq_clears[0]), seq_clears[0] == 2);
    check($sformatf("die 1 cleared its retry state after its reset (%0d clears)", seq_clears[1]), seq_clears[1] == 2);
    register(0, 1'b0, 12'h06C, '0, value);
    check($sformatf("die 0 counted %0d discarded flits", value), value == 2 * 32'(UNACKED));

    $display("sb_train: commit under traffic at die 0 with every COMMIT_DONE lost");
    drop_every[0] = SB_COMMIT_DONE;
    hold_longest[1] = 0;
    link_drops[0] = 0;
    link_drops[1] = 0;
    register(0, 1'b1, 12'h080, {2'd0, MAP_IDENTITY, 2'd0, MAP_27}, value);
    register(0, 1'b1, 12'h004, 32'h0000_0005, value);
    cycles = 0;
    while (link_drops[1] == 0 && cycles < LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    check($sformatf("die 1 restarted training after holding %0d cycles", hold_longest[1]),
          link_drops[1] == 1 && hold_longest[1] == HOLD_TIMEOUT);
    drop_every[0] = 8'h00;
    cycles = 0;
    while (!(link_up[0] && link_up[1] && rx_flit_on[0] && rx_flit_on[1]) && cycles < LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    check($sformatf("both links up again after %0d cycles", cycles), cycles < LIMIT);
    check("the retrain kept the retry state", seq_clears[0] == 2 && seq_clears[1] == 2);

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
