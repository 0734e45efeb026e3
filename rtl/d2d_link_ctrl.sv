// Link slot control and core reset

module d2d_link_ctrl
  import d2d_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  // training unit
  input  logic        train_mode,
  input  logic        tx_go,
  input  logic        align_arm,
  input  logic        rx_rd_go,
  input  logic [3:0]  rx_gap,
  input  logic        link_up,
  input  logic        rx_flit_on,
  input  logic        rx_flit_armed,
  input  logic [15:0] rx_flit_w,
  input  logic        tx_pipe_empty,

  // partitions
  input  logic [3:0]  m2t_tx_valid,
  input  logic [3:0]  m2t_mark_first,
  input  logic [3:0]  m2t_mark_last,
  input  logic [3:0]  m2t_lane_err,
  input  logic [15:0] m2t_gap_dist,
  input  logic [7:0]  rx_header_byte,
  output logic [3:0]  t2m_rst_n,
  output logic [3:0]  t2m_train,
  output logic [3:0]  t2m_rx_train,
  output logic [3:0]  t2m_tx_go,
  output logic [3:0]  t2m_align_arm,
  output logic [3:0]  t2m_rx_rd_go,
  output logic [3:0]  t2m_tx_cancel,
  output logic [15:0] t2m_rx_gap,

  // top core logic
  output logic        rst_n,
  output logic        tx_slot_word,
  output logic [15:0] tx_lwc,
  output logic [15:0] rx_lwc,
  output logic        rx_word,
  output logic        r4_word,
  output logic        fab_err,
  output logic        tx_accept,
  output logic        ev_tx_cancel,
  output logic [3:0]  mark_first,
  output logic [3:0]  mark_last,
  output logic [3:0]  lane_err,
  output logic [15:0] gap_dist,
  output logic        grant_slot,
  output logic        replay_slot,
  output logic        header_slot
);

  // Two stages let the placer put the last register of each chain near its
  // partition.
  localparam int RESET_STAGES = 2;
  localparam logic [4:0] GAP_SLOT = 5'(SLOTS - 1);

  // The TX copy runs 2 cycles ahead of the partitions' counters, so that the
  // trainer's link_up edge falls on the first flit word at the pins. Its
  // slot therefore belongs to the pin cycle 3 cycles ahead.
  localparam logic [4:0] TX_START = 5'd1;

  // Slots whose path lands on the gap: a grant reaches the pins 5 cycles
  // after the copy's pin cycle, a NAK 1 cycle before it.
  localparam logic [4:0] GRANT_GAP = 5'(SLOTS - 6);
  localparam logic [4:0] HEADER_GAP = 5'd0;

  // The RX copy runs 1 cycle ahead of R4 for the same reason. A partition
  // reads slot 0 two cycles after t2m_rx_rd_go, so the copy waits 3 cycles
  // and reaches slot 0 one cycle before that word reaches R4.
  localparam logic [1:0] RX_LEAD = 2'd3;

  logic [3:0][RESET_STAGES-1:0] reset_pipe;
  logic [4:0]  tx_slot;
  logic [1:0]  rx_lead;
  logic        rx_gap_slot;
  logic        rx_on;
  logic        rx_count_load;
  logic        rx_early_on;
  logic        rx_early_gap_slot;
  logic        rx_early_word;
  logic [15:0] rx_early_lwc;
  logic        rx_flit_due;
  logic        rx_train;
  logic        rx_train_next;
  logic [3:0]  tx_valid_q;
  logic        tx_cancel;
  logic        tx_cancel_q;

  // synchronize core reset
  d2d_sync u_rst_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (rst_n)
  );

  // run equal reset pipelines to the partitions
  always_ff @(posedge clk_core) begin
    for (int m = 0; m < MODULES; m++) begin
      reset_pipe[m] <= {reset_pipe[m][RESET_STAGES-2:0], rst_n};
    end
  end

  always_comb begin
    for (int m = 0; m < MODULES; m++) begin
      t2m_rst_n[m] = reset_pipe[m][RESET_STAGES-1];
    end
  end

  // register training controls, one copy per partition
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      t2m_train <= '0;
      t2m_tx_go <= '0;
      t2m_align_arm <= '0;
      t2m_rx_rd_go <= '0;
    end else begin
      t2m_train <= {MODULES{train_mode}};
      t2m_tx_go <= {MODULES{tx_go}};
      t2m_align_arm <= {MODULES{align_arm}};
      t2m_rx_rd_go <= {MODULES{rx_rd_go}};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      t2m_rx_gap <= '1;
    end else begin
      t2m_rx_gap <= {MODULES{rx_gap}};
    end
  end

  // capture partition pulses
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mark_first <= '0;
      mark_last <= '0;
      lane_err <= '0;
      gap_dist <= '1;
      tx_valid_q <= '0;
      tx_cancel_q <= 1'b0;
      fab_err <= 1'b0;
    end else begin
      mark_first <= m2t_mark_first;
      mark_last <= m2t_mark_last;
      lane_err <= m2t_lane_err;
      gap_dist <= m2t_gap_dist;
      tx_valid_q <= m2t_tx_valid;
      tx_cancel_q <= tx_cancel;
      // Report a mismatch once: later ones fall inside the cancel that the first opened.
      fab_err <= (tx_valid_q != 4'h0) && (tx_valid_q != 4'hF) && !tx_cancel_q;
    end
  end

  // Cancel every flit from the first one that the slices disagree on until
  // the link is down and no grant is open. The compare is taken from the
  // ports, so that the cancel reaches the partitions with the flit's T3.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tx_cancel <= 1'b0;
      t2m_tx_cancel <= '0;
    end else if ((m2t_tx_valid != 4'h0) && (m2t_tx_valid != 4'hF)) begin
      tx_cancel <= 1'b1;
      t2m_tx_cancel <= '1;
    end else if (!link_up && tx_pipe_empty) begin
      tx_cancel <= 1'b0;
      t2m_tx_cancel <= '0;
    end
  end

  // count the top's accepts and the cancelled flits at T3
  assign tx_accept = tx_valid_q[0] && !tx_cancel;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ev_tx_cancel <= 1'b0;
    end else begin
      ev_tx_cancel <= tx_cancel && (tx_valid_q != 4'h0);
    end
  end

  // count TX slots and words ahead of the partitions
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tx_slot <= GAP_SLOT;
      tx_lwc <= '0;
    end else if (tx_go) begin
      tx_slot <= TX_START;
      tx_lwc <= 16'(TX_START);
    end else begin
      tx_slot <= (tx_slot == GAP_SLOT) ? 5'd0 : tx_slot + 5'd1;
      tx_lwc <= tx_lwc + 16'(tx_slot != GAP_SLOT);
    end
  end

  assign tx_slot_word = (tx_slot != GAP_SLOT);

  // decode flit slots for grants, replay reads and NAK headers
  assign grant_slot = link_up && (tx_slot != GRANT_GAP);
  assign replay_slot = link_up && (tx_slot != GAP_SLOT);
  assign header_slot = link_up && (tx_slot != HEADER_GAP);

  // Follow the common RX read schedule ahead of R4. The gap follows the
  // word whose lwc[3:0] is the trainer's gap phase, 15 when every lane's
  // empty cycle came after that word.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rx_on <= 1'b0;
      rx_lead <= '0;
      rx_gap_slot <= 1'b0;
    end else if (rx_rd_go) begin
      rx_on <= 1'b1;
      rx_lead <= RX_LEAD;
      rx_gap_slot <= 1'b0;
    end else begin
      if (align_arm) begin
        rx_on <= 1'b0;
      end
      if (rx_lead != 2'd0) begin
        rx_lead <= rx_lead - 2'd1;
      end
      rx_gap_slot <= rx_word && (rx_lwc[3:0] == rx_gap);
    end
  end

  assign rx_word = rx_on && (rx_lead == 2'd0) && !rx_gap_slot;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      r4_word <= 1'b0;
    end else begin
      r4_word <= rx_word;
    end
  end

  // count RX words, upper byte from partition 0's vote on the word after each marker
  assign rx_count_load = r4_word && !rx_flit_on && (rx_lwc[7:0] == 8'd2);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rx_lwc <= '0;
    end else if (rx_rd_go) begin
      rx_lwc <= '0;
    end else if (rx_count_load) begin
      rx_lwc <= {rx_header_byte, rx_lwc[7:0] + 8'(rx_word)};
    end else begin
      rx_lwc <= rx_lwc + 16'(rx_word);
    end
  end

  // The early RX copy runs 3 cycles ahead of rx_word, 2 cycles ahead of the
  // partitions' reads, so that the RX training flag, registered once more
  // in the partition, falls at the read of the far die's first flit word.
  // It takes the upper byte with the copy above, at a low byte of 4 or 5.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rx_early_on <= 1'b0;
      rx_early_gap_slot <= 1'b0;
    end else if (rx_rd_go) begin
      rx_early_on <= 1'b1;
      rx_early_gap_slot <= 1'b0;
    end else begin
      if (align_arm) begin
        rx_early_on <= 1'b0;
      end
      rx_early_gap_slot <= rx_early_word && (rx_early_lwc[3:0] == rx_gap);
    end
  end

  assign rx_early_word = rx_early_on && !rx_early_gap_slot;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rx_early_lwc <= '0;
    end else if (rx_rd_go) begin
      rx_early_lwc <= '0;
    end else if (rx_count_load) begin
      rx_early_lwc <= {rx_header_byte, rx_early_lwc[7:0] + 8'(rx_early_word)};
    end else begin
      rx_early_lwc <= rx_early_lwc + 16'(rx_early_word);
    end
  end

  // End the RX pattern check at the far die's first flit word, whatever
  // this die's own TX does. rx_flit_on also ends it, in case TX_START came
  // after the early copy had passed W.
  assign rx_flit_due = rx_flit_armed && rx_early_word && (rx_early_lwc == rx_flit_w);
  assign rx_train_next = (train_mode || link_up) && !rx_flit_on && !rx_flit_due
                         && (rx_train || !rx_flit_armed);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      rx_train <= 1'b0;
      t2m_rx_train <= '0;
    end else begin
      rx_train <= rx_train_next;
      t2m_rx_train <= {MODULES{rx_train_next}};
    end
  end

endmodule
