// Link retry control

module d2d_retry
  import d2d_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  // link state and slots
  input  logic        link_up,
  input  logic        tx_hold,
  input  logic        rx_flit_on,
  input  logic        r4_word,
  input  logic        grant_slot,
  input  logic        replay_slot,
  input  logic        header_slot,
  input  logic        tx_accept,
  input  logic        seq_clear,

  // R4 from the partitions
  input  logic        rx_crc_zero,
  input  logic [1:0]  m2t_rx_type,
  input  logic [7:0]  m2t_rx_seq,
  input  logic [7:0]  m2t_rx_ack,
  input  logic        m2t_rx_ackv,
  input  logic        m2t_rx_nak,
  input  logic        m2t_rx_hdr_ok,

  // configuration
  input  logic [15:0] cfg_replay_timeout,
  input  logic [15:0] cfg_nak_timeout,
  input  logic [7:0]  cfg_retrain_limit,
  input  logic [7:0]  cfg_holdoff,

  // to the partitions
  output logic [3:0]  t2m_tx_ready,
  output logic        tx_pipe_empty,
  output logic [3:0]  t2m_rp_rd,
  output logic [23:0] t2m_rp_addr,
  output logic [15:0] t2m_tx_ack,
  output logic [1:0]  t2m_tx_ackv,
  output logic [1:0]  t2m_tx_nak,
  output logic [3:0]  t2m_rx_crc_ok,
  output logic [3:0]  t2m_rx_data,
  output logic [3:0]  t2m_rx_match_e,
  output logic [3:0]  t2m_rx_match_e1,

  // training and registers
  output logic        retrain_req,
  output logic        ev_crc_err,
  output logic        ev_nak_sent,
  output logic        ev_nak_rcvd,
  output logic        ev_replay,
  output logic        ev_retrain,
  output logic        ev_seq_drop,
  output logic [7:0]  tx_seq,
  output logic [7:0]  rx_expected,
  output logic [6:0]  unacked
);

  typedef enum logic [1:0] {
    NORMAL,
    DRAIN,
    REPLAY,
    DOWN
  } state_t;

  // Six cycles cover the last grant's flit up to its retry-buffer write,
  // with one cycle of margin on the write.
  localparam logic [2:0] DRAIN_LAST = 3'd5;

  localparam logic [6:0] FULL_WINDOW = 7'(RETRY_WINDOW);

  state_t      state;
  logic [2:0]  drain_count;
  logic [7:0]  replay_pointer;
  logic [7:0]  replay_ack;
  logic [7:0]  holdoff_count;
  logic [7:0]  replay_count;
  logic [15:0] replay_timer;
  logic [6:0]  credits;
  logic [7:0]  last_ack;
  logic [2:0]  grant_pipe;
  logic [7:0]  expected_next;
  logic        delivered_q;
  logic        nak_wait;
  logic        nak_pending;
  logic [15:0] nak_timer;
  logic [7:0]  nak_count;

  logic        flit_word_q;
  logic        hdr_ok_q;
  logic [7:0]  seq_q;
  logic [7:0]  ack_q;
  logic        ackv_q;
  logic        nak_q;

  logic        flit_word;
  logic        grant;
  logic        grant_unused;
  logic        deliver;
  logic        good_data;
  logic [7:0]  seq_distance;
  logic        seq_ahead;
  logic        seq_behind;
  logic        bad_word;
  logic        error_event;
  logic        nak_send;
  logic        nak_expired;
  logic        ack_usable;
  logic [7:0]  ack_delta;
  logic        ack_valid;
  logic        ack_move;
  logic [6:0]  ack_credits;
  logic        nak_valid;
  logic        nak_take;
  logic        replay_expired;
  logic        drain_done;
  logic        replay_start;
  logic        replay_read;
  logic        replay_done;
  logic        retrain_now;
  logic        nak_retrain_now;

  // judge R4 into R5, one copy per partition
  assign flit_word = r4_word && rx_flit_on;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      t2m_rx_crc_ok <= '0;
      t2m_rx_data <= '0;
      t2m_rx_match_e <= '0;
      t2m_rx_match_e1 <= '0;
      flit_word_q <= 1'b0;
    end else begin
      t2m_rx_crc_ok <= {MODULES{flit_word && rx_crc_zero}};
      t2m_rx_data <= {MODULES{flit_word && (m2t_rx_type == FLIT_DATA) && m2t_rx_hdr_ok}};
      t2m_rx_match_e <= {MODULES{flit_word && (m2t_rx_seq == rx_expected)}};
      t2m_rx_match_e1 <= {MODULES{flit_word && (m2t_rx_seq == expected_next)}};
      flit_word_q <= flit_word;
    end
  end

  // hold header fields for the cycle after R5
  always_ff @(posedge clk_core) begin
    hdr_ok_q <= m2t_rx_hdr_ok;
    seq_q <= m2t_rx_seq;
    ack_q <= m2t_rx_ack;
    ackv_q <= m2t_rx_ackv;
    nak_q <= m2t_rx_nak;
  end

  // deliver by the partitions' rule
  assign good_data = t2m_rx_crc_ok[0] && t2m_rx_data[0];
  assign deliver = good_data && (delivered_q ? t2m_rx_match_e1[0] : t2m_rx_match_e[0]);

  always_ff @(posedge clk_core) begin
    if (!rst_n || seq_clear) begin
      rx_expected <= 8'd0;
      expected_next <= 8'd1;
      delivered_q <= 1'b0;
    end else begin
      rx_expected <= rx_expected + 8'(deliver);
      expected_next <= expected_next + 8'(deliver);
      delivered_q <= deliver;
    end
  end

  // classify the word against E, which already counts the previous flit here
  assign seq_distance = seq_q - rx_expected;
  assign seq_ahead = good_data && (seq_distance != 8'd0) && !seq_distance[7];
  assign seq_behind = good_data && seq_distance[7];
  assign bad_word = flit_word_q && !(t2m_rx_crc_ok[0] && hdr_ok_q);
  assign error_event = bad_word || seq_ahead;

  // send one NAK per error event, again on the NAK timer
  assign nak_send = nak_pending && header_slot && !deliver;
  assign nak_expired = (cfg_nak_timeout != 16'd0) && (nak_timer >= cfg_nak_timeout);

  always_ff @(posedge clk_core) begin
    if (!rst_n || seq_clear) begin
      nak_wait <= 1'b0;
      nak_pending <= 1'b0;
      nak_timer <= '0;
    end else if (!rx_flit_on || deliver) begin
      nak_wait <= 1'b0;
      nak_pending <= 1'b0;
      nak_timer <= '0;
    end else if (!nak_wait) begin
      nak_wait <= error_event;
      nak_pending <= error_event;
      nak_timer <= '0;
    end else if (nak_pending) begin
      nak_pending <= !nak_send;
      nak_timer <= '0;
    end else if (nak_expired) begin
      nak_pending <= 1'b1;
      nak_timer <= '0;
    end else begin
      nak_timer <= nak_timer + 16'd1;
    end
  end

  // count NAKs sent without a delivery between them
  assign nak_retrain_now = nak_send && (cfg_retrain_limit != 8'd0) && (nak_count + 8'd1 >= cfg_retrain_limit);

  always_ff @(posedge clk_core) begin
    if (!rst_n || seq_clear) begin
      nak_count <= '0;
    end else if (!rx_flit_on || deliver || nak_retrain_now) begin
      nak_count <= '0;
    end else if (nak_send) begin
      nak_count <= nak_count + 8'd1;
    end
  end

  // Insert ACK fields, refreshed every cycle. Position 0 inserts them and
  // position 3 adds their CRC term, each from a copy of its own.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      t2m_tx_ack <= 16'hFFFF;
      t2m_tx_ackv <= '0;
      t2m_tx_nak <= '0;
    end else begin
      t2m_tx_ack <= {2{rx_expected - 8'd1}};
      t2m_tx_ackv <= {2{rx_flit_on}};
      t2m_tx_nak <= {2{nak_send}};
    end
  end

  assign ev_nak_sent = t2m_tx_nak[0];

  // take ACK and NAK from a fully good header
  assign ack_usable = flit_word_q && t2m_rx_crc_ok[0] && hdr_ok_q && ackv_q;
  assign ack_delta = ack_q - last_ack;
  assign ack_valid = ack_usable && (ack_delta <= {1'b0, unacked});
  assign ack_move = ack_valid && (ack_delta != 8'd0);
  assign ack_credits = ack_move ? ack_delta[6:0] : 7'd0;
  assign nak_valid = ack_valid && nak_q;

  // grant credits, charged now and returned when the grant goes unused
  assign grant = (state == NORMAL) && !tx_hold && grant_slot && (credits != 7'd0);
  assign grant_unused = grant_pipe[2] && !tx_accept;
  assign tx_pipe_empty = !t2m_tx_ready[0] && (grant_pipe == 3'd0);

  always_ff @(posedge clk_core) begin
    if (!rst_n || seq_clear) begin
      t2m_tx_ready <= '0;
      grant_pipe <= '0;
      credits <= FULL_WINDOW;
      unacked <= '0;
      tx_seq <= '0;
      last_ack <= 8'hFF;
    end else begin
      t2m_tx_ready <= {MODULES{grant}};
      grant_pipe <= {grant_pipe[1:0], t2m_tx_ready[0]};
      credits <= credits - 7'(grant) + 7'(grant_unused) + ack_credits;
      unacked <= unacked + 7'(tx_accept) - ack_credits;
      tx_seq <= tx_seq + 8'(tx_accept);
      if (ack_move) begin
        last_ack <= ack_q;
      end
    end
  end

  // decide replay start, drain and reads
  assign nak_take = nak_valid && (state != DRAIN) && (state != DOWN) && !((holdoff_count != 8'd0) && (ack_q == replay_ack));
  assign replay_expired = (state == NORMAL) && (cfg_replay_timeout != 16'd0) && (replay_timer >= cfg_replay_timeout);
  assign drain_done = (state == DRAIN) && (drain_count == DRAIN_LAST) && !tx_hold;
  assign replay_start = drain_done && (unacked != 7'd0);
  assign replay_done = (replay_pointer == tx_seq);
  assign replay_read = (state == REPLAY) && !tx_hold && !nak_take && !replay_done && replay_slot;
  assign retrain_now = replay_start && (cfg_retrain_limit != 8'd0) && (replay_count + 8'd1 >= cfg_retrain_limit);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= DOWN;
      drain_count <= '0;
    end else if (!link_up || tx_hold) begin
      state <= DOWN;
    end else begin
      case (state)
        DOWN: begin
          state <= DRAIN;
          drain_count <= '0;
        end
        NORMAL: begin
          if (nak_take || replay_expired) begin
            state <= DRAIN;
            drain_count <= '0;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_done) begin
            state <= replay_start ? REPLAY : NORMAL;
          end
        end
        default: begin
          if (nak_take) begin
            state <= DRAIN;
            drain_count <= '0;
          end else if (replay_done) begin
            state <= NORMAL;
          end
        end
      endcase
    end
  end

  // step the replay pointer, one copy of the read per partition
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      replay_pointer <= '0;
    end else if (replay_start) begin
      replay_pointer <= last_ack + 8'd1;
    end else if (replay_read) begin
      replay_pointer <= replay_pointer + 8'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (replay_start) begin
      replay_ack <= last_ack;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      t2m_rp_rd <= '0;
    end else begin
      t2m_rp_rd <= {MODULES{replay_read}};
    end
  end

  always_ff @(posedge clk_core) begin
    t2m_rp_addr <= {MODULES{replay_pointer[5:0]}};
  end

  // run the replay timer only while flits are unacknowledged
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      replay_timer <= '0;
    end else if ((state != NORMAL) || (unacked == 7'd0) || ack_move || replay_expired) begin
      replay_timer <= '0;
    end else begin
      replay_timer <= replay_timer + 16'd1;
    end
  end

  // count the hold-off and replays without progress
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      holdoff_count <= '0;
      replay_count <= '0;
    end else if (!link_up) begin
      holdoff_count <= '0;
      replay_count <= '0;
    end else begin
      if (replay_start) begin
        holdoff_count <= cfg_holdoff;
      end else if (holdoff_count != 8'd0) begin
        holdoff_count <= holdoff_count - 8'd1;
      end
      if (ack_move || retrain_now) begin
        replay_count <= '0;
      end else if (replay_start) begin
        replay_count <= replay_count + 8'd1;
      end
    end
  end

  // report events
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      retrain_req <= 1'b0;
      ev_crc_err <= 1'b0;
      ev_nak_rcvd <= 1'b0;
      ev_replay <= 1'b0;
      ev_seq_drop <= 1'b0;
    end else begin
      retrain_req <= retrain_now || nak_retrain_now;
      ev_crc_err <= bad_word;
      ev_nak_rcvd <= nak_valid;
      ev_replay <= replay_start;
      ev_seq_drop <= seq_behind || (seq_ahead && !nak_wait);
    end
  end

  assign ev_retrain = retrain_req;

endmodule
