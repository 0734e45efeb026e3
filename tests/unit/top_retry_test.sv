// Retry credit, grant and replay test

module top_retry_test;

  import d2d_pkg::*;

  localparam int CYCLES = 12000;
  localparam int FLIT_WORD = 40;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        tx_go = 1'b0;
  logic        rx_rd_go = 1'b0;
  logic        link_up = 1'b0;
  logic        rx_flit_on = 1'b0;
  logic [3:0]  m2t_tx_valid = '0;
  logic        rx_crc_zero = 1'b1;
  logic [1:0]  rx_type = FLIT_IDLE;
  logic [7:0]  rx_seq = '0;
  logic [7:0]  rx_ack = 8'hFF;
  logic        rx_ackv = 1'b0;
  logic        rx_nak = 1'b0;
  logic        rx_hdr_ok = 1'b1;
  logic [15:0] cfg_replay_timeout = '0;
  logic [15:0] cfg_nak_timeout = 16'd300;
  logic [7:0]  cfg_retrain_limit = '0;
  logic [7:0]  cfg_holdoff = 8'd250;
  logic        tx_hold = 1'b0;
  logic        seq_clear = 1'b0;
  logic [3:0]  rx_gap = 4'd15;

  logic        rst_n;
  logic        tx_slot_word;
  logic [15:0] tx_lwc;
  logic [15:0] rx_lwc;
  logic        rx_word;
  logic        r4_word;
  logic        fab_err;
  logic        tx_accept;
  logic        ev_tx_cancel;
  logic        tx_pipe_empty;
  logic [3:0]  t2m_tx_cancel;
  logic [15:0] t2m_rx_gap;
  logic [15:0] gap_dist;
  logic        grant_slot;
  logic        replay_slot;
  logic        header_slot;
  logic [3:0]  t2m_rst_n;
  logic [3:0]  t2m_train;
  logic [3:0]  t2m_rx_train;
  logic [3:0]  t2m_tx_go;
  logic [3:0]  t2m_align_arm;
  logic [3:0]  t2m_rx_rd_go;
  logic [3:0]  mark_first;
  logic [3:0]  mark_last;
  logic [3:0]  lane_err;

  logic [3:0]  t2m_tx_ready;
  logic [3:0]  t2m_rp_rd;
  logic [23:0] t2m_rp_addr;
  logic [15:0] t2m_tx_ack;
  logic [1:0]  t2m_tx_ackv;
  logic [1:0]  t2m_tx_nak;
  logic [3:0]  t2m_rx_crc_ok;
  logic [3:0]  t2m_rx_data;
  logic [3:0]  t2m_rx_match_e;
  logic [3:0]  t2m_rx_match_e1;
  logic        retrain_req;
  logic        ev_crc_err;
  logic        ev_nak_sent;
  logic        ev_nak_rcvd;
  logic        ev_replay;
  logic        ev_retrain;
  logic        ev_seq_drop;
  logic [7:0]  tx_seq;
  logic [7:0]  rx_expected;
  logic [6:0]  unacked;

  d2d_link_ctrl u_link (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .train_mode     (1'b0),
    .tx_go          (tx_go),
    .align_arm      (1'b0),
    .rx_rd_go       (rx_rd_go),
    .rx_gap         (rx_gap),
    .link_up        (link_up),
    .rx_flit_on     (rx_flit_on),
    .rx_flit_armed  (1'b0),
    .rx_flit_w      (16'h0000),
    .tx_pipe_empty  (tx_pipe_empty),
    .m2t_tx_valid   (m2t_tx_valid),
    .m2t_mark_first (4'h0),
    .m2t_mark_last  (4'h0),
    .m2t_lane_err   (4'h0),
    .m2t_gap_dist   (16'hFFFF),
    .rx_header_byte ({rx_seq[5:0], rx_type}),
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

  d2d_retry dut (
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
    .m2t_rx_type        (rx_type),
    .m2t_rx_seq         (rx_seq),
    .m2t_rx_ack         (rx_ack),
    .m2t_rx_ackv        (rx_ackv),
    .m2t_rx_nak         (rx_nak),
    .m2t_rx_hdr_ok      (rx_hdr_ok),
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

  always #1 clk_core = !clk_core;

  // partition model and pin record, sampled at the falling edge
  int   cycle = 0;
  int   failures = 0;
  logic fab_valid = 1'b1;
  logic split_next = 1'b0;
  int   cancels = 0;
  int   cancel_cycles = 0;
  int   hold_grants = 0;
  int   hold_reads = 0;
  int   rx_words_seen = 0;
  int   rx_gaps_bad = 0;
  logic hold_q = 1'b0;
  logic [3:0] rx_gap_q = 4'd15;
  logic ready_q = 1'b0;
  logic accept_q = 1'b0;
  int   model_seq = 0;
  int   pin_kind [CYCLES + 16];
  int   pin_seq [CYCLES + 16];
  logic pin_word [CYCLES + 16];
  int   pin_lwc [CYCLES + 16];
  int   buffer_seq [64];
  int   buffer_cycle [64];
  int   replay_reads = 0;
  int   replays = 0;
  int   retrains = 0;
  int   naks_sent = 0;
  int   naks_received = 0;
  int   accepts = 0;
  int   replayed [$];

  task automatic fail(string text);
    $display("top_retry_test: cycle %0d: %s FAILED", cycle, text);
    failures++;
  endtask

  initial begin
    for (int c = 0; c < CYCLES + 16; c++) begin
      pin_kind[c] = 0;
      pin_word[c] = 1'b0;
    end
    for (int a = 0; a < 64; a++) begin
      buffer_cycle[a] = -1;
    end
  end

  always @(negedge clk_core) begin
    logic accept;
    cycle++;
    pin_word[cycle + 3] = tx_slot_word;
    pin_lwc[cycle + 3] = int'(tx_lwc);

    // accept one cycle after the grant register
    accept = ready_q && fab_valid;
    ready_q = t2m_tx_ready[0];
    m2t_tx_valid = {4{accept_q}};
    if (accept_q && split_next) begin
      m2t_tx_valid[1] = 1'b0;
      split_next = 1'b0;
    end
    accept_q = accept;
    if (accept) begin
      if (pin_kind[cycle + 6] != 0) fail("new flit meets another flit");
      pin_kind[cycle + 6] = 1;
      pin_seq[cycle + 6] = model_seq;
      buffer_seq[model_seq % 64] = model_seq;
      buffer_cycle[model_seq % 64] = cycle + 5;
      model_seq = (model_seq + 1) % 256;
      accepts++;
    end

    // replay read to the pins two cycles later
    if (t2m_rp_rd[0]) begin
      int address;
      address = int'(t2m_rp_addr[5:0]);
      if (t2m_rp_rd != 4'hF) fail("replay read copies differ");
      if (buffer_cycle[address] < 0 || buffer_cycle[address] >= cycle) fail($sformatf("replay read of address %0d before its write", address));
      if (pin_kind[cycle + 2] != 0) fail("replayed flit meets another flit");
      pin_kind[cycle + 2] = 2;
      pin_seq[cycle + 2] = buffer_seq[address];
      replayed.push_back(buffer_seq[address]);
      replay_reads++;
    end

    // NAK header on the flit loaded in this cycle
    if (t2m_tx_nak[0] && !(pin_word[cycle + 1] && pin_lwc[cycle + 1] >= FLIT_WORD)) fail("NAK outside a flit word");
    if (t2m_tx_ack[15:8] != t2m_tx_ack[7:0] || t2m_tx_ackv[1] != t2m_tx_ackv[0] || t2m_tx_nak[1] != t2m_tx_nak[0])
      fail("ACK field copies differ");

    // nothing issued from the first cycle of a hold
    if (hold_q && t2m_tx_ready[0]) hold_grants++;
    if (hold_q && t2m_rp_rd[0]) hold_reads++;
    hold_q = tx_hold;

    // cancel copies and cancelled flits
    if (t2m_tx_cancel != {4{t2m_tx_cancel[0]}}) fail("cancel copies differ");
    if (t2m_tx_cancel[0]) cancel_cycles++;
    if (ev_tx_cancel) cancels++;
    if (t2m_rx_gap != {4{rx_gap_q}}) fail("gap phase copies differ");
    rx_gap_q = rx_gap;

    if (t2m_tx_ready != {4{t2m_tx_ready[0]}}) fail("ready copies differ");
    if (ev_replay) replays++;
    if (retrain_req) retrains++;
    if (ev_nak_sent) naks_sent++;
    if (ev_nak_rcvd) naks_received++;
  end

  // send one header from the far die in the next read word
  task automatic far_header(logic [7:0] ack, logic nak);
    @(negedge clk_core);
    while (!r4_word) @(negedge clk_core);
    rx_ack = ack;
    rx_nak = nak;
    rx_ackv = 1'b1;
    @(negedge clk_core);
    rx_nak = 1'b0;
  endtask

  // send one flit in the next read word
  task automatic far_flit(logic [1:0] flit_type, logic [7:0] seq, logic crc_good);
    while (!r4_word) @(negedge clk_core);
    rx_type = flit_type;
    rx_seq = seq;
    rx_crc_zero = crc_good;
    @(negedge clk_core);
    rx_type = FLIT_IDLE;
    rx_crc_zero = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // raise link_up after the cycle that shows the first flit word
  task automatic raise_link;
    while (!(tx_slot_word && tx_lwc == 16'(FLIT_WORD))) @(negedge clk_core);
    @(negedge clk_core);
    link_up = 1'b1;
  endtask

  // check that the pins carry every flit once, in order, from the first replayed one
  task automatic check_stream(string name, int start, int first);
    int c;
    int expected;
    c = start;
    while (c < cycle && pin_kind[c] != 2) c++;
    expected = first;
    for (; c < cycle + 8; c++) begin
      if (pin_kind[c] != 0) begin
        if (pin_seq[c] != expected % 256) fail($sformatf("%s: pin cycle %0d carries sequence %0d, expected %0d", name, c, pin_seq[c], expected % 256));
        expected = pin_seq[c] + 1;
      end
    end
    if (expected % 256 != model_seq) fail($sformatf("%s: stream ends before sequence %0d", name, model_seq));
    $display("top_retry_test: %s, sequences %0d to %0d sent in order after the replay", name, first, expected - 1);
  endtask

  // check that replays resent exactly the given range
  task automatic check_replay(string name, int first, int count, int repeats);
    if (replayed.size() < count * repeats) begin
      fail($sformatf("%s: %0d flits replayed, expected %0d", name, replayed.size(), count * repeats));
    end else begin
      for (int k = 0; k < count * repeats; k++) begin
        if (replayed[k] != (first + k % count) % 256) fail($sformatf("%s: replayed flit %0d is sequence %0d", name, k, replayed[k]));
      end
      $display("top_retry_test: %s, %0d x %0d flits from sequence %0d in order", name, repeats, count, first);
    end
    replayed.delete();
  endtask

  initial begin
    int replays_before;
    int naks_before;
    int phase_start;
    int retrains_before;

    // leave reset and start both schedules
    wait_cycles(8);
    rst_core_n = 1'b1;
    wait_cycles(8);
    tx_go = 1'b1;
    rx_rd_go = 1'b1;
    wait_cycles(1);
    tx_go = 1'b0;
    rx_rd_go = 1'b0;
    raise_link();
    rx_flit_on = 1'b1;

    // fill the window without ACKs
    $display("top_retry_test: filling the window");
    wait_cycles(200);
    if (accepts != RETRY_WINDOW) fail($sformatf("%0d flits accepted without ACK, expected %0d", accepts, RETRY_WINDOW));
    if (unacked != 7'(RETRY_WINDOW)) fail($sformatf("unacked %0d", unacked));
    $display("top_retry_test: %0d flits accepted, window full", accepts);

    // free ten entries
    far_header(8'd9, 1'b0);
    wait_cycles(40);
    if (accepts != RETRY_WINDOW + 10) fail($sformatf("%0d flits accepted after ACK 9", accepts));
    $display("top_retry_test: %0d flits accepted after ACK 9", accepts);

    // replay from NAK with ACK 19
    far_header(8'd19, 1'b1);
    wait_cycles(120);
    if (replayed.size() != 54) fail($sformatf("%0d flits replayed for NAK", replayed.size()));
    check_replay("NAK replay", 20, 54, 1);
    if (replays != 1) fail($sformatf("%0d replays counted", replays));
    if (accepts != RETRY_WINDOW + 20) fail($sformatf("%0d flits accepted after the replay", accepts));

    // ignore the same NAK inside the hold-off
    far_header(8'd19, 1'b1);
    wait_cycles(80);
    if (replays != 1) fail("NAK inside the hold-off replayed");
    if (replayed.size() != 0) fail("flits replayed for an ignored NAK");
    $display("top_retry_test: NAK inside the hold-off ignored, %0d NAKs received", naks_received);

    // replay on the timer and request a retrain at the limit
    cfg_replay_timeout = 16'd150;
    cfg_retrain_limit = 8'd3;
    for (int c = 0; c < 2000 && retrains == 0; c++) begin
      wait_cycles(1);
    end
    if (replays != 3) fail($sformatf("%0d replays at the retrain request", replays));
    if (retrains != 1) fail($sformatf("%0d retrain requests", retrains));
    check_replay("timer replay", 20, 64, 1);
    $display("top_retry_test: retrain requested at replay %0d", replays);

    // keep state over a retrain and replay when the link returns
    wait_cycles(5);
    link_up = 1'b0;
    cfg_replay_timeout = 16'd1000;
    wait_cycles(30);
    replayed.delete();
    tx_go = 1'b1;
    wait_cycles(1);
    tx_go = 1'b0;
    raise_link();
    wait_cycles(150);
    if (replayed.size() != 64) fail($sformatf("%0d flits replayed after retrain", replayed.size()));
    check_replay("replay after retrain", 20, 64, 1);
    if (tx_seq != 8'd84) fail($sformatf("TX sequence %0d after retrain", tx_seq));

    // acknowledge all, then stay idle without replays
    fab_valid = 1'b0;
    far_header(8'd83, 1'b0);
    wait_cycles(30);
    if (unacked != 7'd0) fail($sformatf("unacked %0d after ACK 83", unacked));
    replays_before = replays;
    wait_cycles(1500);
    if (replays != replays_before) fail("replay on an acknowledged link");
    $display("top_retry_test: %0d flits accepted, unacked %0d, %0d replays", accepts, unacked, replays);

    // NAK while grants are in flight, then check the stream at the pins
    fab_valid = 1'b1;
    wait_cycles(20);
    phase_start = cycle;
    far_header(8'd83, 1'b1);
    wait_cycles(12);
    fab_valid = 1'b0;
    wait_cycles(150);
    if (replays != replays_before + 1) fail("no replay for a NAK under traffic");
    check_stream("NAK under traffic", phase_start, 84);
    replayed.delete();
    far_header(8'(tx_seq - 8'd1), 1'b0);
    wait_cycles(20);

    // receive data flits 0 to 2, then bad flits
    $display("top_retry_test: receiver");
    rx_ackv = 1'b0;
    for (int s = 0; s < 3; s++) begin
      far_flit(FLIT_DATA, 8'(s), 1'b1);
    end
    wait_cycles(4);
    if (rx_expected != 8'd3) fail($sformatf("E is %0d after three flits", rx_expected));
    naks_before = naks_sent;
    for (int k = 0; k < 5; k++) begin
      far_flit(FLIT_DATA, 8'd3, 1'b0);
    end
    far_flit(FLIT_DATA, 8'd5, 1'b1);
    wait_cycles(20);
    if (naks_sent != naks_before + 1) fail($sformatf("%0d NAKs for one error event", naks_sent - naks_before));
    if (t2m_rx_crc_ok != 4'h0 && rx_expected != 8'd3) fail("bad flit delivered");
    wait_cycles(320);
    if (naks_sent != naks_before + 2) fail($sformatf("NAK not resent on the timer, %0d sent", naks_sent - naks_before));

    // end the wait with flit E, then a duplicate
    far_flit(FLIT_DATA, 8'd3, 1'b1);
    far_flit(FLIT_DATA, 8'd4, 1'b1);
    far_flit(FLIT_DATA, 8'd2, 1'b1);
    wait_cycles(400);
    if (rx_expected != 8'd5) fail($sformatf("E is %0d after flits 3 and 4", rx_expected));
    if (naks_sent != naks_before + 2) fail("NAK sent after the wait ended");
    $display("top_retry_test: E %0d, %0d NAKs sent, ACK field %0d", rx_expected, naks_sent - naks_before, t2m_tx_ack[7:0]);

    // retrain after three NAKs without a delivery
    retrains_before = retrains;
    naks_before = naks_sent;
    far_flit(FLIT_DATA, 8'd5, 1'b0);
    wait_cycles(700);
    if (naks_sent != naks_before + 3) fail($sformatf("%0d NAKs before the retrain", naks_sent - naks_before));
    if (retrains != retrains_before + 1) fail("no retrain request after three NAKs without a delivery");
    $display("top_retry_test: retrain requested after %0d NAKs without a delivery", naks_sent - naks_before);

    // hold the transmitter with flits unacknowledged, then release it
    $display("top_retry_test: transmitter hold");
    rx_ackv = 1'b1;
    cfg_retrain_limit = 8'd0;
    fab_valid = 1'b1;
    wait_cycles(60);
    tx_hold = 1'b1;
    wait_cycles(12);
    replays_before = replays;
    phase_start = cycle;
    far_header(8'(tx_seq - 8'd40), 1'b1);
    wait_cycles(2000);
    if (hold_grants != 0) fail($sformatf("%0d grants while held", hold_grants));
    if (hold_reads != 0) fail($sformatf("%0d replay reads while held", hold_reads));
    if (replays != replays_before) fail("replay while held");
    if (unacked != 7'd39) fail($sformatf("unacked %0d while held", unacked));
    $display("top_retry_test: held for 2000 cycles with %0d flits unacknowledged, NAK ignored", unacked);
    replayed.delete();
    tx_hold = 1'b0;
    wait_cycles(100);
    if (replays != replays_before + 1) fail("no replay after the hold");
    check_replay("replay after the hold", int'(dut.replay_ack) + 1, 39, 1);

    // split the slices of one flit, cancel until the link is down
    $display("top_retry_test: fabric valid mismatch");
    far_header(8'(tx_seq - 8'd1), 1'b0);
    wait_cycles(30);
    begin
      logic [7:0] seq_before;
      logic [7:0] seq_at_error;
      int accepts_before;
      fab_valid = 1'b0;
      wait_cycles(12);
      seq_before = tx_seq;
      accepts_before = accepts;
      split_next = 1'b1;
      fab_valid = 1'b1;
      wait_cycles(2);
      while (!fab_err) wait_cycles(1);
      seq_at_error = tx_seq;
      wait_cycles(1);
      link_up = 1'b0;
      wait_cycles(30);
      if (t2m_tx_cancel[0]) fail("cancel still high with the link down and no grant open");
      if (cancels == 0) fail("no flit cancelled");
      if (tx_seq != seq_at_error) fail($sformatf("TX sequence moved by %0d after the mismatch", tx_seq - seq_at_error));
      if (tx_seq != seq_before || cancels != accepts - accepts_before)
        fail($sformatf("%0d counted and %0d cancelled of %0d accepted", 8'(tx_seq - seq_before), cancels, accepts - accepts_before));
      if (dut.credits + unacked != 7'(RETRY_WINDOW)) fail($sformatf("%0d credits and %0d unacked after cancelled flits", dut.credits, unacked));
      $display("top_retry_test: %0d flits cancelled over %0d cycles, TX sequence kept at %0d", cancels, cancel_cycles,
               tx_seq);
    end

    // clear the sequence state with the link down
    $display("top_retry_test: sequence clear");
    far_flit(FLIT_DATA, 8'd5, 1'b1);
    wait_cycles(2);
    @(negedge clk_core);
    seq_clear = 1'b1;
    @(negedge clk_core);
    seq_clear = 1'b0;
    wait_cycles(2);
    if (tx_seq != 8'd0 || unacked != 7'd0 || rx_expected != 8'd0) fail($sformatf("state after the clear: TX %0d, unacked %0d, E %0d", tx_seq, unacked, rx_expected));
    if (dut.credits != 7'(RETRY_WINDOW) || dut.last_ack != 8'hFF) fail("credits or Last ACK after the clear");
    if (t2m_tx_ack[7:0] != 8'hFF) fail($sformatf("ACK field %0d after the clear", t2m_tx_ack[7:0]));

    // read with a gap phase of 5
    $display("top_retry_test: read schedule with gap phase 5");
    rx_flit_on = 1'b0;
    rx_gap = 4'd5;
    wait_cycles(4);
    rx_rd_go = 1'b1;
    wait_cycles(1);
    rx_rd_go = 1'b0;
    while (!rx_word) wait_cycles(1);
    for (int c = 0; c < 120; c++) begin
      if (rx_word) rx_words_seen++;
      if (!rx_word && (c == 0 || rx_lwc[3:0] != 4'd6)) rx_gaps_bad++;
      wait_cycles(1);
    end
    if (rx_gaps_bad != 0) fail($sformatf("%0d read gaps not after lwc[3:0] = 5", rx_gaps_bad));
    if (rx_words_seen < 112 || rx_words_seen > 113) fail($sformatf("%0d words in 120 cycles", rx_words_seen));
    $display("top_retry_test: %0d words in 120 cycles, every gap after lwc[3:0] = 5", rx_words_seen);

    // check every landing against the slot schedule
    for (int c = 0; c < cycle; c++) begin
      if (pin_kind[c] != 0 && !pin_word[c]) fail($sformatf("flit on the gap at pin cycle %0d", c));
      if (pin_kind[c] != 0 && pin_lwc[c] < FLIT_WORD) fail($sformatf("flit before the first flit word at pin cycle %0d", c));
    end
    if (fab_err) fail("fabric error");

    $display("top_retry_test: %0d accepts, %0d replay reads, %0d replays", accepts, replay_reads, replays);
    if (failures == 0) begin
      $display("top_retry_test: PASS");
    end else begin
      $display("top_retry_test: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
