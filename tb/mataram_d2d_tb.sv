// Mataram-D2D top-level testbench

`timescale 1ns/1ps

module mataram_d2d_tb;

  import d2d_pkg::*;
  import d2d_ref_pkg::*;

  localparam logic [31:0] TX_TAG = 32'h1000_0000;
  localparam logic [31:0] RX_TAG = 32'h2000_0000;

  // ---------------------------------------------------------------------------
  // Clocks and resets

  real core_period_ns;
  logic clk_core;
  logic clk_fab;
  logic rst_core_n;
  logic rst_fab_n;
  logic far_rst_n;
  int unsigned cycle;

  initial begin
    core_period_ns = 0.941176;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_fab = 1'b0;
    #0.3;
    forever begin
      #0.625;
      clk_fab = ~clk_fab;
    end
  end

  initial cycle = 0;
  always @(posedge clk_core)
    cycle++;

  // ---------------------------------------------------------------------------
  // Design under test

  logic [35:0] scan_out;
  logic [2175:0] phy_rx_data;
  logic [271:0] phy_rx_valid;
  logic [2175:0] phy_tx_data;
  logic [271:0] phy_tx_valid;
  logic [31:0] phy_sb_rx_data;
  logic phy_sb_rx_valid;
  logic [31:0] phy_sb_tx_data;
  logic phy_sb_tx_valid;
  logic phy_sb_tx_ready;
  logic [2047:0] fab_tx_data;
  logic [3:0] fab_tx_valid;
  logic [3:0] fab_tx_ready;
  logic [2047:0] fab_rx_data;
  logic [3:0] fab_rx_valid;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_irq;

  mataram_d2d dut (
    .clk_core        (clk_core),
    .clk_fab         (clk_fab),
    .rst_core_n      (rst_core_n),
    .rst_fab_n       (rst_fab_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (36'd0),
    .scan_out        (scan_out),
    .phy_rx_data     (phy_rx_data),
    .phy_rx_valid    (phy_rx_valid),
    .phy_tx_data     (phy_tx_data),
    .phy_tx_valid    (phy_tx_valid),
    .phy_sb_rx_data  (phy_sb_rx_data),
    .phy_sb_rx_valid (phy_sb_rx_valid),
    .phy_sb_tx_data  (phy_sb_tx_data),
    .phy_sb_tx_valid (phy_sb_tx_valid),
    .phy_sb_tx_ready (phy_sb_tx_ready),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (fab_tx_ready),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_valid    (fab_rx_valid),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq)
  );

  // ---------------------------------------------------------------------------
  // PHY channel and far die

  logic [2175:0] far_tx_data;
  logic [271:0] far_tx_valid;
  logic [2175:0] far_rx_data;
  logic [271:0] far_rx_valid;
  logic [271:0][3:0] far_rx_delay;
  logic [31:0] far_sb_tx_data;
  logic far_sb_tx_valid;
  logic far_sb_tx_ready;
  logic [31:0] far_sb_rx_data;
  logic far_sb_rx_valid;

  d2d_phy_channel channel (
    .clk             (clk_core),
    .dut_tx_data     (phy_tx_data),
    .dut_tx_valid    (phy_tx_valid),
    .far_rx_data     (far_rx_data),
    .far_rx_valid    (far_rx_valid),
    .far_rx_delay    (far_rx_delay),
    .far_tx_data     (far_tx_data),
    .far_tx_valid    (far_tx_valid),
    .dut_rx_data     (phy_rx_data),
    .dut_rx_valid    (phy_rx_valid),
    .dut_sb_tx_data  (phy_sb_tx_data),
    .dut_sb_tx_valid (phy_sb_tx_valid),
    .dut_sb_tx_ready (phy_sb_tx_ready),
    .far_sb_rx_data  (far_sb_rx_data),
    .far_sb_rx_valid (far_sb_rx_valid),
    .far_sb_tx_data  (far_sb_tx_data),
    .far_sb_tx_valid (far_sb_tx_valid),
    .far_sb_tx_ready (far_sb_tx_ready),
    .dut_sb_rx_data  (phy_sb_rx_data),
    .dut_sb_rx_valid (phy_sb_rx_valid)
  );

  logic [2047:0] src_flit;
  logic src_valid;
  logic src_ready;
  logic [2047:0] snk_flit;
  logic snk_valid;
  logic [15:0] start_lwc;
  logic corrupt_first_marker;
  logic corrupt_last_pattern;
  logic withhold_ack;
  logic [3:0] drop_nak_count;
  logic drop_map_ack;
  logic stale_commit_done;
  logic [8:0] bad_rx_lane;
  logic bad_rx_lane_valid;
  logic link_enable;
  logic far_link_up;
  logic [15:0] far_replays;
  logic [15:0] far_naks_sent;
  logic [15:0] far_naks_rcvd;
  logic [15:0] far_crc_errors;
  logic [31:0] far_flits_sent;
  logic [31:0] far_flits_rcvd;

  d2d_far_die far (
    .clk                  (clk_core),
    .rst_n                (far_rst_n),
    .tx_data              (far_tx_data),
    .tx_valid             (far_tx_valid),
    .rx_data              (far_rx_data),
    .rx_valid             (far_rx_valid),
    .rx_delay             (far_rx_delay),
    .sb_tx_data           (far_sb_tx_data),
    .sb_tx_valid          (far_sb_tx_valid),
    .sb_tx_ready          (far_sb_tx_ready),
    .sb_rx_data           (far_sb_rx_data),
    .sb_rx_valid          (far_sb_rx_valid),
    .src_flit             (src_flit),
    .src_valid            (src_valid),
    .src_ready            (src_ready),
    .snk_flit             (snk_flit),
    .snk_valid            (snk_valid),
    .start_lwc            (start_lwc),
    .corrupt_first_marker (corrupt_first_marker),
    .corrupt_last_pattern (corrupt_last_pattern),
    .withhold_ack         (withhold_ack),
    .drop_nak_count       (drop_nak_count),
    .drop_map_ack         (drop_map_ack),
    .stale_commit_done    (stale_commit_done),
    .bad_rx_lane          (bad_rx_lane),
    .bad_rx_lane_valid    (bad_rx_lane_valid),
    .link_enable          (link_enable),
    .link_up              (far_link_up),
    .replays              (far_replays),
    .naks_sent            (far_naks_sent),
    .naks_rcvd            (far_naks_rcvd),
    .crc_errors           (far_crc_errors),
    .flits_sent           (far_flits_sent),
    .flits_rcvd           (far_flits_rcvd)
  );

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  d2d_ahb_master ahb (
    .hclk      (clk_fab),
    .hresetn   (rst_fab_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // ---------------------------------------------------------------------------
  // Failure reporting

  string test_name;
  int unsigned failures;
  int unsigned checks;

  initial begin
    failures = 0;
    checks = 0;
  end

  function automatic void fail(input string message);
    failures++;
    $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (failures >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%10.1f ns  %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Flits

  // Draw payload from one generator seeded by +seed, so that every simulator sends the same flits
  logic [63:0] random_state;

  initial random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic logic [2047:0] make_flit(input logic [31:0] tag);
    logic [2047:0] flit;
    for (int word = 0; word < 64; word++)
      flit[32*word +: 32] = random_word();
    flit[31:0] = '0;
    flit[63:32] = tag;
    flit[2047:2016] = '0;
    return flit;
  endfunction

  function automatic string tag_text(input logic [2047:0] flit);
    return $sformatf("%08h", flit[63:32]);
  endfunction

  // ---------------------------------------------------------------------------
  // Fabric transmit driver, sampled at the falling edge and driven just after the rising edge

  bit tx_enable;
  int unsigned tx_percent;
  int unsigned tx_count;
  logic [2047:0] tx_flit;
  logic tx_flit_valid;
  logic [2047:0] tx_queue_expected [$];

  // Flits that a reset or a cancel may take, by tag: each may arrive once, in order, or be lost
  bit tx_may_lose [logic [31:0]];
  bit rx_may_lose [logic [31:0]];
  int unsigned tx_accept_cycle [logic [31:0]];
  int unsigned tx_accepted;

  initial begin
    tx_enable = 1'b0;
    tx_percent = 100;
    tx_count = 0;
    tx_flit = '0;
    tx_flit_valid = 1'b0;
    tx_accepted = 0;
    fab_tx_data <= '0;
    fab_tx_valid <= '0;
  end

  // One flit presented with the valid of slice 3 low, on request: the fabric breaks its protocol, so the flit
  // is never expected at the far die
  bit mismatch_request;
  bit mismatch_now;
  bit mismatch_open;
  logic [31:0] mismatch_tag;
  int unsigned mismatch_cycle;

  initial begin
    mismatch_request = 1'b0;
    mismatch_now = 1'b0;
    mismatch_open = 1'b0;
    mismatch_tag = '0;
    mismatch_cycle = 0;
  end

  always @(negedge clk_core) begin
    if (mismatch_now) begin
      mismatch_now = 1'b0;
      mismatch_tag = tx_flit[63:32];
      mismatch_cycle = cycle;
      mismatch_open = 1'b1;
      tx_flit_valid = 1'b0;
      note($sformatf("flit %08h presented with fab_tx_valid %b and fab_tx_ready %b", mismatch_tag, fab_tx_valid,
                     fab_tx_ready));
    end else if (tx_flit_valid && fab_tx_ready[0] === 1'b1) begin
      if (mismatch_open)
        tx_may_lose[tx_flit[63:32]] = 1'b1;
      tx_queue_expected.push_back(tx_flit);
      tx_accept_cycle[tx_flit[63:32]] = cycle;
      tx_accepted++;
      tx_flit_valid = 1'b0;
      link_accept();
    end
    if (!tx_flit_valid && tx_enable && random_word() % 100 < tx_percent) begin
      tx_flit = make_flit(TX_TAG | tx_count);
      tx_count++;
      tx_flit_valid = 1'b1;
    end
  end

  // Drive in the edge's update region, as the channel does. A mismatch or a split needs this cycle's ready, so
  // while one is asked for the drive waits 0.01 ns after the edge, and a split step 0.01 ns more. Tests ask for
  // them at a falling edge, so the drive always sees the request in the same cycle.
  always @(posedge clk_core) begin
    if (mismatch_request || split_left != 0) begin
      #0.01;
      fab_tx_data <= tx_flit;
      fab_tx_valid <= {4{tx_flit_valid}};
      if (mismatch_request && tx_flit_valid && fab_tx_ready === 4'b1111) begin
        fab_tx_valid <= 4'b0111;
        mismatch_request = 1'b0;
        mismatch_now = 1'b1;
      end
      if (split_left != 0) begin
        #0.01;
        split_step();
      end
    end else begin
      fab_tx_data <= tx_flit;
      fab_tx_valid <= {4{tx_flit_valid}};
    end
  end

  // ---------------------------------------------------------------------------
  // Far-die source driver

  bit rx_enable;
  int unsigned rx_percent;
  int unsigned rx_count;
  logic [2047:0] rx_flit;
  logic rx_flit_valid;
  logic [2047:0] rx_queue_expected [$];
  int unsigned rx_delivered;

  initial begin
    rx_enable = 1'b0;
    rx_percent = 100;
    rx_count = 0;
    rx_flit = '0;
    rx_flit_valid = 1'b0;
    rx_delivered = 0;
    src_flit = '0;
    src_valid = 1'b0;
  end

  always @(negedge clk_core) begin
    if (rx_flit_valid && src_ready === 1'b1) begin
      rx_queue_expected.push_back(rx_flit);
      rx_flit_valid = 1'b0;
    end
    if (!rx_flit_valid && rx_enable && random_word() % 100 < rx_percent) begin
      rx_flit = make_flit(RX_TAG | rx_count);
      rx_count++;
      rx_flit_valid = 1'b1;
    end
  end

  always @(posedge clk_core) begin
    src_flit <= rx_flit;
    src_valid <= rx_flit_valid;
  end

  // ---------------------------------------------------------------------------
  // Scoreboard: every flit delivered once, in order, unchanged

  // A bad input to each check, to see it fail: +bad_input=rx_flit, tx_flit, window, reset_ports, figures, counters,
  // partition, hold_count, stale_w, skew or map_req
  string bad_input;
  int unsigned far_received;

  initial begin
    far_received = 0;
    if (!$value$plusargs("bad_input=%s", bad_input))
      bad_input = "";
  end

  int unsigned tx_lost;
  int unsigned rx_lost;
  int unsigned tx_spared;

  initial begin
    tx_lost = 0;
    rx_lost = 0;
    tx_spared = 0;
  end

  function automatic int unsigned required(ref logic [2047:0] queue [$], ref bit may_lose [logic [31:0]]);
    int unsigned count;
    count = 0;
    foreach (queue[k])
      if (!may_lose.exists(queue[k][63:32]))
        count++;
    return count;
  endfunction

  // Take a delivered flit off its queue. Flits passed over that may be lost are counted as lost. Any other flit
  // passed over, or a flit found nowhere in the queue, is an error.
  function automatic void take_delivery(ref logic [2047:0] queue [$], ref bit may_lose [logic [31:0]],
                                        ref int unsigned lost, input logic [2047:0] flit, input string where);
    int found;
    int unsigned missing;
    logic [31:0] first_missing;
    found = -1;
    for (int k = 0; k < queue.size() && found < 0; k++)
      if (flit_payload(queue[k]) === flit)
        found = k;
    if (found < 0) begin
      if (queue.size() == 0)
        fail($sformatf("%s flit %s that was never sent", where, tag_text(flit)));
      else
        fail($sformatf("%s flit %s, expected flit %s: not in the queue, so corrupted, repeated or never sent", where,
                       tag_text(flit), tag_text(queue[0])));
      return;
    end
    missing = 0;
    for (int k = 0; k < found; k++) begin
      if (may_lose.exists(queue[0][63:32])) begin
        lost++;
        may_lose.delete(queue[0][63:32]);
      end else begin
        if (missing == 0)
          first_missing = queue[0][63:32];
        missing++;
      end
      void'(queue.pop_front());
    end
    if (missing != 0)
      fail($sformatf("%s flit %s: %0d flits lost before it, from flit %08h", where, tag_text(flit), missing,
                     first_missing));
    may_lose.delete(queue[0][63:32]);
    void'(queue.pop_front());
  endfunction

  always @(negedge clk_core) begin
    logic [2047:0] delivered;

    // Fabric receive port against the far die's source
    if (fab_rx_valid !== 4'b0000 && fab_rx_valid !== 4'b1111)
      fail($sformatf("fab_rx_valid slices differ: %b", fab_rx_valid));
    if (fab_rx_valid[0] === 1'b1) begin
      checks++;
      rx_delivered++;
      delivered = fab_rx_data;
      if (bad_input == "rx_flit" && rx_delivered == 100)
        delivered[100] = ~delivered[100];
      take_delivery(rx_queue_expected, rx_may_lose, rx_lost, delivered, "fab_rx_data delivered");
      rx_latency_sample(fab_rx_data[63:32]);
    end

    // Far die's sink against the fabric transmit port
    if (snk_valid === 1'b1) begin
      checks++;
      far_received++;
      delivered = flit_payload(snk_flit);
      if (bad_input == "tx_flit" && far_received == 100)
        delivered[1000] = ~delivered[1000];
      if (tx_may_lose.exists(snk_flit[63:32]))
        tx_spared++;
      take_delivery(tx_queue_expected, tx_may_lose, tx_lost, delivered, "far die received");
      if (tx_accept_cycle.exists(snk_flit[63:32]))
        tx_accept_cycle.delete(snk_flit[63:32]);
    end
  end

  // ---------------------------------------------------------------------------
  // Port rules while the core is in reset

  function automatic void check_reset_ports(input string when);
    if (rst_core_n === 1'b0 || (bad_input == "reset_ports" && tx_accepted == 100)) begin
      checks++;
      if (fab_rx_valid !== 4'b0000)
        fail($sformatf("fab_rx_valid %b during core reset (%s)", fab_rx_valid, when));
      if (fab_tx_ready !== 4'b0000)
        fail($sformatf("fab_tx_ready %b during core reset (%s)", fab_tx_ready, when));
      if (phy_tx_valid !== '0)
        fail($sformatf("phy_tx_valid high during core reset (%s)", when));
      if (phy_sb_tx_valid !== 1'b0)
        fail($sformatf("phy_sb_tx_valid %b during core reset (%s)", phy_sb_tx_valid, when));
    end
  endfunction

  always @(negedge clk_core)
    check_reset_ports("falling edge");

  always @(posedge clk_core)
    check_reset_ports("rising edge");

  always @(negedge rst_core_n) begin
    #0.001;
    check_reset_ports("reset assertion");
  end

  always @(negedge clk_core) begin
    if (fab_tx_ready !== 4'b0000 && fab_tx_ready !== 4'b1111 && rst_core_n === 1'b1)
      fail($sformatf("fab_tx_ready slices differ: %b", fab_tx_ready));
  end

  // Transmitter holds, watched below
  localparam int unsigned HOLD_GRACE = 8;

  bit dut_tx_armed;
  logic [15:0] dut_tx_arm_word;
  bit dut_hold;
  logic [15:0] dut_hold_word;
  int unsigned dut_holds;
  int unsigned dut_hold_data;
  int unsigned dut_stale_done;
  logic [15:0] dut_hold_first_word;
  bit dut_first_word_sent;
  bit far_hold;
  logic [15:0] far_hold_word;
  int unsigned far_holds;
  int unsigned far_hold_data;
  int unsigned far_switches_seen;
  int unsigned far_rx_words_seen;
  logic [31:0] dut_sb_rx_first;
  bit dut_sb_rx_second;
  logic [31:0] far_sb_rx_first;
  bit far_sb_rx_second;

  initial begin
    dut_tx_armed = 1'b0;
    dut_tx_arm_word = '0;
    dut_hold = 1'b0;
    dut_hold_word = '0;
    dut_holds = 0;
    dut_hold_data = 0;
    dut_stale_done = 0;
    dut_hold_first_word = '0;
    dut_first_word_sent = 1'b0;
    far_hold = 1'b0;
    far_hold_word = '0;
    far_holds = 0;
    far_hold_data = 0;
    far_switches_seen = 0;
    far_rx_words_seen = 0;
    dut_sb_rx_first = '0;
    dut_sb_rx_second = 1'b0;
    far_sb_rx_first = '0;
    far_sb_rx_second = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Link monitors at the lanes
  //
  // Physical lanes 0 to 7 of module 0 carry the header and the tag in every test, because no test moves a
  // lane of positions 0 to 7 of module 0, so both can be read without knowing the maps.

  int unsigned tx_sequence_accepted;
  int unsigned tx_sequence_acked;
  logic [7:0] last_ack_seen;
  typedef struct {
    int unsigned due;
    logic [7:0] ack;
  } ack_event_t;
  ack_event_t ack_events [$];

  bit dut_tx_seq_known;
  logic [7:0] dut_tx_last_seq;
  int unsigned dut_replays_seen;
  int unsigned dut_nak_words;
  bit far_tx_seq_known;
  logic [7:0] far_tx_last_seq;
  int unsigned far_replays_seen;
  int unsigned far_nak_arrival;
  int unsigned rx_arrival [logic [31:0]];

  // Latency records
  int unsigned tx_latency_min;
  int unsigned tx_latency_max;
  int unsigned rx_latency_min;
  int unsigned rx_latency_max;
  int unsigned tx_latency_samples;
  int unsigned rx_latency_samples;
  int unsigned nak_to_replay_cycles;
  bit measure_replay;

  initial begin
    tx_sequence_accepted = 0;
    tx_sequence_acked = 0;
    last_ack_seen = 8'd255;
    dut_tx_seq_known = 1'b0;
    dut_tx_last_seq = '0;
    dut_replays_seen = 0;
    dut_nak_words = 0;
    far_tx_seq_known = 1'b0;
    far_tx_last_seq = '0;
    far_replays_seen = 0;
    far_nak_arrival = 0;
    tx_latency_min = '1;
    tx_latency_max = 0;
    rx_latency_min = '1;
    rx_latency_max = 0;
    tx_latency_samples = 0;
    rx_latency_samples = 0;
    nak_to_replay_cycles = 0;
    measure_replay = 1'b0;
  end

  // Forget the transmit window on a core reset, which restarts the sequence at 0 and Last ACK at 255
  task automatic clear_window();
    tx_sequence_accepted = 0;
    tx_sequence_acked = 0;
    last_ack_seen = 8'd255;
    ack_events.delete();
    dut_tx_seq_known = 1'b0;
  endtask

  // Count an accept and hold the window of 64, reporting each excursion beyond it once
  bit window_exceeded;
  int unsigned window_excess;

  initial begin
    window_exceeded = 1'b0;
    window_excess = 0;
  end

  function automatic void link_accept();
    tx_sequence_accepted++;
    checks++;
    if (tx_sequence_accepted - tx_sequence_acked > RETRY_WINDOW - ((bad_input == "window") ? 1 : 0)) begin
      window_excess++;
      if (!window_exceeded)
        fail($sformatf("fab_tx_ready accepted flit %0d with only %0d acknowledged: more than %0d unacknowledged",
                       tx_sequence_accepted, tx_sequence_acked, RETRY_WINDOW));
      window_exceeded = 1'b1;
    end else begin
      window_exceeded = 1'b0;
    end
  endfunction

  // Take an ACK that has reached the DUT's pins on its last lane
  function automatic void take_ack(input logic [7:0] ack);
    logic [7:0] delta;
    delta = ack - last_ack_seen;
    if (delta != 0 && delta <= tx_sequence_accepted - tx_sequence_acked) begin
      tx_sequence_acked += delta;
      last_ack_seen = ack;
    end
  endfunction

  function automatic logic header_usable(input logic [31:0] header);
    return header_crc8(header) == header[31:24] && header[1:0] <= FLIT_DATA;
  endfunction

  // DUT transmit lanes: sequence continuity, replays and transmit latency. +trace_flits prints every data header.
  bit trace_flits;

  initial trace_flits = $test$plusargs("trace_flits");

  always @(negedge clk_core) begin
    header_t header;
    logic [31:0] tag;
    if (trace_flits && phy_tx_valid[0] === 1'b1 && phy_tx_data[1:0] == FLIT_DATA)
      note($sformatf("DUT sends data seq %0d tag %08h", phy_tx_data[9:2], phy_tx_data[63:32]));
    if (rst_core_n === 1'b1 && phy_tx_valid[0] === 1'b1 && far_link_up === 1'b1 &&
        header_usable(phy_tx_data[31:0])) begin
      header = header_t'(phy_tx_data[31:0]);
      if (header.nak)
        dut_nak_words++;
      if (header.kind == FLIT_DATA) begin
        tag = phy_tx_data[63:32];
        if (dut_tx_seq_known && header.seq != 8'(dut_tx_last_seq + 1)) begin
          dut_replays_seen++;
          if (measure_replay) begin
            nak_to_replay_cycles = cycle - far_nak_arrival;
            measure_replay = 1'b0;
          end
          note($sformatf("DUT replays from sequence %0d after %0d", header.seq, dut_tx_last_seq));
        end
        dut_tx_seq_known = 1'b1;
        dut_tx_last_seq = header.seq;
        if (tx_accept_cycle.exists(tag) && tx_accept_cycle[tag] != 0) begin
          latency_sample(cycle - tx_accept_cycle[tag], tx_latency_min, tx_latency_max, tx_latency_samples);
          tx_accept_cycle[tag] = 0;
        end
      end
    end
  end

  // Far-die transmit lanes: ACK and NAK as the DUT will see them, replays and arrival of the last lane. Bytes 0
  // to 7 of the flit are taken through the far die's TX map, because training may move them off lanes 0 to 7.
  always @(negedge clk_core) begin
    header_t header;
    ack_event_t event_entry;
    int unsigned last_lane;
    logic [63:0] head;
    for (int l = 0; l < 8; l++)
      head[8*l +: 8] = far_tx_data[8*far.tx_lane_of[0][l] +: 8];
    last_lane = cycle + channel.arrival_delay(1, 4'(far.tx_lwc - 16'd1));
    if (far_tx_valid[far.tx_lane_of[0][0]] === 1'b1 && far_link_up === 1'b1 && header_usable(head[31:0])) begin
      header = header_t'(head[31:0]);
      if (header.ack_valid) begin
        event_entry.due = last_lane;
        event_entry.ack = header.ack;
        ack_events.push_back(event_entry);
      end
      if (header.nak)
        far_nak_arrival = last_lane;
      if (header.kind == FLIT_DATA && far_hold) begin
        far_hold_data++;
        if (far_hold_data == 1)
          fail($sformatf("far die sent data flit %0d at TX word %0d during its hold after the switch at W %0d",
                         header.seq, far.tx_lwc - 16'd1, far_hold_word));
      end
      if (header.kind == FLIT_DATA) begin
        if (far_tx_seq_known && header.seq != 8'(far_tx_last_seq + 1)) begin
          far_replays_seen++;
          note($sformatf("far die replays from sequence %0d after %0d", header.seq, far_tx_last_seq));
        end
        far_tx_seq_known = 1'b1;
        far_tx_last_seq = header.seq;
        rx_arrival[head[63:32]] = last_lane;
      end
    end
    while (ack_events.size() != 0 && ack_events[0].due <= cycle) begin
      event_entry = ack_events.pop_front();
      take_ack(event_entry.ack);
    end
  end

  function automatic void latency_sample(input int unsigned value, inout int unsigned minimum,
                                         inout int unsigned maximum, inout int unsigned samples);
    if (value < minimum)
      minimum = value;
    if (value > maximum)
      maximum = value;
    samples++;
  endfunction

  function automatic void rx_latency_sample(input logic [31:0] tag);
    if (rx_arrival.exists(tag)) begin
      latency_sample(cycle - rx_arrival[tag], rx_latency_min, rx_latency_max, rx_latency_samples);
      rx_arrival.delete(tag);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Registers

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_STATUS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ERR_THRESH = 12'h014;
  localparam logic [11:0] RETRY_TIMERS = 12'h018;
  localparam logic [11:0] RETRY_LIMITS = 12'h01C;
  localparam logic [11:0] RETRY_STATE = 12'h020;
  localparam logic [11:0] CNT_CRC_ERR = 12'h040;
  localparam logic [11:0] CNT_REPLAY = 12'h04C;
  localparam logic [11:0] CNT_SEQ_DROP = 12'h054;
  localparam logic [11:0] CNT_LANE_ERR = 12'h05C;
  localparam logic [11:0] CNT_SB_CRC = 12'h060;
  localparam logic [11:0] CNT_SB_UNEXP = 12'h064;
  localparam logic [11:0] RX_MAP0 = 12'h080;
  localparam logic [11:0] TX_MAP0 = 12'h090;
  localparam logic [11:0] MB_TX_CTRL = 12'h0A0;
  localparam logic [11:0] MB_RX_STATUS = 12'h0A4;
  localparam logic [11:0] TX_MAILBOX = 12'h400;
  localparam logic [11:0] RX_MAILBOX = 12'h800;
  localparam logic [11:0] PARTITION_WINDOW = 12'hC00;

  localparam logic [31:0] CTRL_LINK_EN = 32'h1;
  localparam logic [31:0] CTRL_RETRAIN = 32'h2;
  localparam logic [31:0] CTRL_COMMIT = 32'h4;
  localparam int STATUS_LINK_UP = 4;
  localparam int STATUS_RX_FLIT_ON = 5;
  localparam int STATUS_MB_TX_BUSY = 12;
  localparam int STATUS_MB_RX_FULL = 13;
  localparam int IRQ_LINK_UP = 0;
  localparam int IRQ_LINK_DOWN = 1;
  localparam int IRQ_COMMIT_DONE = 3;
  localparam int IRQ_COMMIT_ABORT = 4;
  localparam int IRQ_MB_TX_DONE = 5;
  localparam int IRQ_MB_RX_FULL = 6;
  localparam int IRQ_RETRAIN = 8;

  // partition registers, word addresses
  localparam int RX_LANE_ON = 'h00;
  localparam int TX_LANE_ON = 'h08;
  localparam int RX_MAP_H0 = 'h10;
  localparam int TX_MAP_H0 = 'h12;
  localparam int PENDING_MAP_H0 = 'h14;
  localparam int SWITCH_CTRL = 'h1A;
  localparam int PARTITION_STATUS = 'h1E;
  localparam int RX_LWC = 'h1C;
  localparam int RX_LOCK = 'h20;
  localparam int RX_FIFO_ERR = 'h28;
  localparam int RX_MARK_MISS = 'h30;
  localparam int RX_ERR_CNT = 'h40;

  logic [31:0] ctrl_value;

  initial ctrl_value = CTRL_LINK_EN;

  // One process makes the register accesses of every test, so that each access stays small where a test
  // calls it
  logic bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_write_data;
  logic [31:0] bus_read_data;
  event bus_start;
  event bus_end;
  bit bus_busy;

  initial begin
    logic error;
    bus_busy = 1'b0;
    forever begin
      @(bus_start);
      ahb.transfer(bus_write, bus_address, bus_write_data, 3'd2, bus_read_data, error);
      checks++;
      if (error && bus_write)
        fail($sformatf("AHB write of %08h to 0x%03h ended with ERROR", bus_write_data, bus_address));
      else if (error)
        fail($sformatf("AHB read of 0x%03h ended with ERROR", bus_address));
      bus_busy = 1'b0;
      -> bus_end;
    end
  end

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    if (bus_busy)
      $error("register access asked for while another is running");
    bus_busy = 1'b1;
    bus_write = 1'b1;
    bus_address = address;
    bus_write_data = data;
    -> bus_start;
    @(bus_end);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    if (bus_busy)
      $error("register access asked for while another is running");
    bus_busy = 1'b1;
    bus_write = 1'b0;
    bus_address = address;
    -> bus_start;
    @(bus_end);
    data = bus_read_data;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at 0x%03h reads %08h, expected %08h", name, address, data, expected));
  endtask

  // Read a partition register through the window
  task automatic partition_read(input int partition, input int register_index, output logic [15:0] data);
    logic [31:0] word;
    ctrl_value[5:4] = 2'(partition);
    reg_write(CTRL, ctrl_value);
    reg_read(PARTITION_WINDOW + 12'(4 * register_index), word);
    data = word[15:0];
  endtask

  task automatic partition_write(input int partition, input int register_index, input logic [15:0] data);
    ctrl_value[5:4] = 2'(partition);
    reg_write(CTRL, ctrl_value);
    reg_write(PARTITION_WINDOW + 12'(4 * register_index), {16'h0, data});
  endtask

  task automatic partition_expect(input int partition, input int register_index, input logic [15:0] expected,
                                  input logic [15:0] mask, input string name);
    logic [15:0] data;
    partition_read(partition, register_index, data);
    checks++;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("partition %0d %s reads %04h, expected %04h in the bits of %04h", partition, name, data,
                     expected, mask));
  endtask

  // Check a sticky FIFO error: two reads leave it, a write of 1 clears it and it stays clear
  task automatic fifo_error_clear(input int partition, input int register_index, input logic [15:0] lane_bit,
                                  input string name);
    partition_expect(partition, register_index, lane_bit, lane_bit, {"RX_FIFO_ERR of ", name});
    partition_expect(partition, register_index, lane_bit, lane_bit, {"RX_FIFO_ERR of ", name, " read again"});
    partition_write(partition, register_index, lane_bit);
    partition_expect(partition, register_index, 16'h0, lane_bit, {"RX_FIFO_ERR of ", name, " after a write of 1"});
    cycles(300);
    partition_expect(partition, register_index, 16'h0, lane_bit, {"RX_FIFO_ERR of ", name, " 300 cycles later"});
  endtask

  // Print what each partition holds about its RX lanes, after a failed training
  task automatic report_rx_lanes();
    logic [15:0] on [5];
    logic [15:0] lock [5];
    logic [15:0] fifo [5];
    logic [15:0] count;
    int unsigned errored;
    for (int p = 0; p < MODULES; p++) begin
      for (int k = 0; k < 5; k++) begin
        partition_read(p, RX_LANE_ON + k, on[k]);
        partition_read(p, 'h20 + k, lock[k]);
        partition_read(p, 'h28 + k, fifo[k]);
      end
      note($sformatf("partition %0d RX_LANE_ON %04h %04h %04h %04h %04h", p, on[0], on[1], on[2], on[3], on[4]));
      note($sformatf("partition %0d RX_LOCK %04h %04h %04h %04h %04h", p, lock[0], lock[1], lock[2], lock[3], lock[4]));
      note($sformatf("partition %0d RX_FIFO_ERR %04h %04h %04h %04h %04h", p, fifo[0], fifo[1], fifo[2], fifo[3],
                     fifo[4]));
      errored = 0;
      for (int lane = 0; lane < PHYS_LANES; lane += 9) begin
        partition_read(p, 'h40 + lane, count);
        if (count != 0)
          errored++;
      end
      note($sformatf("partition %0d: %0d of 8 lanes sampled show pattern errors (RX_ERR_CNT)", p, errored));
    end
  endtask

  task automatic report_fifo_errors();
    logic [15:0] fifo [5];
    for (int p = 0; p < MODULES; p++) begin
      for (int k = 0; k < 5; k++)
        partition_read(p, 'h28 + k, fifo[k]);
      note($sformatf("partition %0d RX_FIFO_ERR %04h %04h %04h %04h %04h", p, fifo[0], fifo[1], fifo[2], fifo[3],
                     fifo[4]));
    end
  endtask

  task automatic wait_status_bit(input int bit_index, input logic value, input int unsigned limit, input string name);
    logic [31:0] status;
    int unsigned start;
    start = cycle;
    do begin
      reg_read(STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("STATUS.%s not %b after %0d cycles (STATUS %08h)", name, value, limit, status));
        return;
      end
    end while (status[bit_index] !== value);
  endtask

  // Wait for an interrupt status bit, then clear it
  task automatic wait_irq(input int bit_index, input int unsigned limit, input string name, output logic [31:0] seen);
    int unsigned start;
    start = cycle;
    do begin
      reg_read(IRQ_STATUS, seen);
      if (cycle - start > limit) begin
        fail($sformatf("IRQ_STATUS.%s not set after %0d cycles (IRQ_STATUS %08h)", name, limit, seen));
        return;
      end
      if (seen[bit_index] !== 1'b1)
        cycles(64);
    end while (seen[bit_index] !== 1'b1);
    reg_write(IRQ_STATUS, seen);
  endtask

  // ---------------------------------------------------------------------------
  // Sideband peer for the mailboxes
  //
  // The testbench answers the DUT's MB_DATA and MB_DONE itself and sends its own, so the mailboxes are
  // checked without the far die. Both travel through the channel like any other message.

  localparam logic [7:0] MB_DATA = SB_MB_DATA;
  localparam logic [7:0] MB_DONE = SB_MB_DONE;
  localparam logic [7:0] RESPONSE = 8'h80;

  logic [31:0] peer_words [256];
  int peer_last;
  int unsigned peer_done;
  int unsigned peer_data;
  logic [63:0] peer_responses [$];
  logic [3:0] peer_tag;
  logic [63:0] peer_last_request;

  initial begin
    peer_last = -1;
    peer_done = 0;
    peer_data = 0;
    peer_tag = 4'd1;
    peer_last_request = '0;
  end

  function automatic logic [63:0] sideband_message(input logic [7:0] opcode, input logic [3:0] tag,
                                                   input logic [3:0] status, input logic [39:0] payload);
    logic [63:0] message;
    message = {opcode, tag, status, payload, 8'h00};
    message[7:0] = crc8_bits(64'(message[63:8]), 56);
    return message;
  endfunction

  always @(negedge clk_core) begin
    logic [63:0] message;
    while (channel.sideband_captured.size() != 0) begin
      message = channel.sideband_captured.pop_front();
      checks++;
      if (message[7:0] !== crc8_bits(64'(message[63:8]), 56))
        fail($sformatf("DUT sideband message %016h has a bad CRC-8", message));
      else if (message[63])
        peer_responses.push_back(message);
      else
        answer_mailbox(message);
    end
  end

  task automatic answer_mailbox(input logic [63:0] request);
    logic repeated;
    repeated = request[63:52] == peer_last_request[63:52] && request[55:52] != 4'd0;
    if (!repeated) begin
      if (request[63:56] == MB_DATA) begin
        peer_words[request[47:40]] = request[39:8];
        peer_data++;
      end else begin
        peer_last = int'(request[47:40]);
        peer_done++;
      end
    end
    peer_last_request = request;
    fork
      channel.inject_sideband(sideband_message(RESPONSE | request[63:56], request[55:52], 4'd0, request[47:8]));
    join_none
  endtask

  // Send one mailbox request to the DUT and wait for its answer
  task automatic peer_request(input logic [7:0] opcode, input logic [39:0] payload, output logic [3:0] status);
    logic [63:0] response;
    int unsigned start;
    peer_tag = (peer_tag == 4'd15) ? 4'd1 : peer_tag + 4'd1;
    channel.inject_sideband(sideband_message(opcode, peer_tag, 4'd0, payload));
    start = cycle;
    while (peer_responses.size() == 0 && cycle - start < 2000)
      @(negedge clk_core);
    if (peer_responses.size() == 0) begin
      fail($sformatf("no answer to mailbox request %02h", opcode));
      status = 4'hF;
      return;
    end
    response = peer_responses.pop_front();
    checks++;
    if (response[63:56] != (RESPONSE | opcode) || response[55:52] != peer_tag)
      fail($sformatf("answer %016h does not match request %02h tag %0d", response, opcode, peer_tag));
    status = response[51:48];
  endtask

  // ---------------------------------------------------------------------------
  // Request tags at the DUT's sideband pins
  //
  // The first request after a core reset has tag 0, and every new request takes the next tag of 1 to 15. A resend
  // repeats the whole message, tag included.

  logic [31:0] sideband_first_word;
  bit sideband_second_word;
  bit request_seen;
  logic [63:0] last_request;

  initial begin
    sideband_second_word = 1'b0;
    request_seen = 1'b0;
    last_request = '0;
  end

  function automatic void check_request_tag(input logic [63:0] message);
    logic [3:0] expected;
    if (message[63])
      return;
    expected = !request_seen ? 4'd0 : (last_request[55:52] == 4'd15) ? 4'd1 : last_request[55:52] + 4'd1;
    checks++;
    if (request_seen && message == last_request)
      return;
    if (message[55:52] !== expected)
      fail($sformatf("DUT request %016h has tag %0d, expected %0d", message, message[55:52], expected));
    request_seen = 1'b1;
    last_request = message;
  endfunction

  // Sample at the falling edge, where a word with valid and ready high is taken at the next rising edge
  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      sideband_second_word = 1'b0;
      request_seen = 1'b0;
    end else if (phy_sb_tx_valid === 1'b1 && phy_sb_tx_ready === 1'b1) begin
      if (sideband_second_word) begin
        check_request_tag({sideband_first_word, phy_sb_tx_data});
        watch_dut_message({sideband_first_word, phy_sb_tx_data});
      end
      else
        sideband_first_word = phy_sb_tx_data;
      sideband_second_word = !sideband_second_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Transmitter hold after a TX map switch under traffic
  //
  // A transmitter whose TX map switched while the link was up sends only idle flits until a COMMIT_DONE that
  // names its switch word arrives. The DUT's switch words come from its DONE answers to MAP_REQs for its TX side,
  // and its words are read at the far die's receiver on the header lanes, which no test moves. The DUT may still
  // send the flits that were granted or read before the switch, in the first HOLD_GRACE words.

  // Restarts of the DUT, and TX_STARTs of the training that a restart abandoned: those that reach the DUT after its
  // PARAM and before its TRAIN. The phase that restarts in READY traces these messages.
  bit dut_restarting;
  int unsigned dut_param_cycle;
  int unsigned dut_rx_readys;
  int unsigned stale_starts;
  bit trace_restarts;

  // Trainings that the DUT started, one per PARAM. A resend repeats the message and is not counted.
  int unsigned dut_params;
  logic [63:0] dut_last_param;

  // PARAMs of the far die that reach the DUT, counted the same way, and the DUT's answers to them
  int unsigned far_params;
  logic [63:0] far_last_param;
  int unsigned dut_param_answers;
  int unsigned dut_param_answer_cycle;

  // WAITING and version of the far die's last answer to a PARAM of the DUT
  bit far_answer_waiting;
  logic [7:0] far_answer_version;

  // Cycles at the DUT's pins of the far die's latest new PARAM, of its latest copy, resends included, and of the
  // far die's latest answer to a PARAM of the DUT, and WAITING of the DUT's latest answer to a far PARAM
  int unsigned far_param_cycle;
  int unsigned far_param_copy_cycle;
  int unsigned far_answer_cycle;
  bit dut_answer_waiting;

  // Cycles in which the far die's TRAIN and its answer to the DUT's TRAIN last reached the DUT
  int unsigned far_train_cycle;
  int unsigned far_train_answer_cycle;

  initial begin
    dut_restarting = 1'b0;
    dut_param_cycle = 0;
    dut_rx_readys = 0;
    stale_starts = 0;
    trace_restarts = 1'b0;
    dut_params = 0;
    dut_last_param = '0;
    far_params = 0;
    far_last_param = '0;
    dut_param_answers = 0;
    dut_param_answer_cycle = 0;
    far_answer_waiting = 1'b0;
    far_answer_version = '0;
    far_param_cycle = 0;
    far_param_copy_cycle = 0;
    far_answer_cycle = 0;
    dut_answer_waiting = 1'b0;
    far_train_cycle = 0;
    far_train_answer_cycle = 0;
  end

  // Messages that the DUT sends
  function automatic void watch_dut_message(input logic [63:0] message);
    if (trace_restarts && message[63:56] inside {SB_PARAM, SB_RX_READY, RESPONSE | SB_TX_START})
      note($sformatf("DUT sends %s", sb_name(message[63:56])));
    if (message[63:56] == SB_PARAM) begin
      dut_restarting = 1'b1;
      dut_param_cycle = cycle;
      if (message != dut_last_param)
        dut_params++;
      dut_last_param = message;
    end else if (message[63:56] == SB_TRAIN) begin
      dut_restarting = 1'b0;
    end else if (message[63:56] == SB_RX_READY) begin
      dut_rx_readys++;
    end else if (message[63:56] == (RESPONSE | SB_PARAM)) begin
      dut_param_answers++;
      dut_param_answer_cycle = cycle;
      dut_answer_waiting = message[8 + PARAM_WAITING];
    end
    if (message[63:56] == (RESPONSE | SB_MAP_REQ) && message[51:48] == SB_DONE && message[47]) begin
      dut_tx_armed = 1'b1;
      dut_tx_arm_word = message[23:8];
    end
  endfunction

  // Messages that reach the far die
  function automatic void watch_dut_arrival(input logic [63:0] message);
    if (message[63:56] == SB_COMMIT_DONE && far_hold && message[23:8] == far_hold_word) begin
      far_hold = 1'b0;
      note($sformatf("COMMIT_DONE for W %0d reaches the far die, which ends its hold", message[23:8]));
    end
  endfunction

  // Messages that reach the DUT
  function automatic void watch_far_message(input logic [63:0] message);
    if (message[63:56] == SB_PARAM) begin
      if (message != far_last_param) begin
        far_params++;
        far_param_cycle = cycle;
      end
      far_last_param = message;
      far_param_copy_cycle = cycle;
    end else if (message[63:56] == (RESPONSE | SB_PARAM)) begin
      far_answer_waiting = message[8 + PARAM_WAITING];
      far_answer_version = sb_version(message);
      far_answer_cycle = cycle;
    end else if (message[63:56] == SB_TRAIN) begin
      far_train_cycle = cycle;
    end else if (message[63:56] == (RESPONSE | SB_TRAIN)) begin
      far_train_answer_cycle = cycle;
    end
    if (message[63:56] == SB_TX_START && dut_restarting) begin
      stale_starts++;
      note($sformatf("TX_START for W %0d of the abandoned training reaches the DUT %0d cycles after its PARAM",
                     message[23:8], cycle - dut_param_cycle));
    end else if (trace_restarts && message[63:56] == SB_TX_START) begin
      note($sformatf("TX_START for W %0d reaches the DUT", message[23:8]));
    end
    if (message[63:56] == SB_COMMIT_DONE && dut_hold && message[23:8] == dut_hold_word) begin
      dut_hold = 1'b0;
      note($sformatf("COMMIT_DONE for W %0d reaches the DUT, which ends its hold", message[23:8]));
    end else if (message[63:56] == SB_COMMIT_DONE && dut_hold) begin
      dut_stale_done++;
      if (message[23:8] == dut_hold_first_word)
        dut_first_word_sent = 1'b1;
      note($sformatf("COMMIT_DONE for W %0d reaches the DUT, which must keep its hold for W %0d", message[23:8],
                     dut_hold_word));
    end
  endfunction

  always @(negedge clk_core) begin
    if (far_sb_rx_valid === 1'b1) begin
      if (far_sb_rx_second)
        watch_dut_arrival({far_sb_rx_first, far_sb_rx_data});
      else
        far_sb_rx_first = far_sb_rx_data;
      far_sb_rx_second = !far_sb_rx_second;
    end
    if (phy_sb_rx_valid === 1'b1) begin
      if (dut_sb_rx_second)
        watch_far_message({dut_sb_rx_first, phy_sb_rx_data});
      else
        dut_sb_rx_first = phy_sb_rx_data;
      dut_sb_rx_second = !dut_sb_rx_second;
    end
  end

  // Report what the far die finds wrong in the DUT's use of WAITING
  int unsigned far_waiting_errors_seen;

  initial far_waiting_errors_seen = 0;

  always @(negedge clk_core) begin
    if (far.count_waiting_errors != far_waiting_errors_seen) begin
      far_waiting_errors_seen = far.count_waiting_errors;
      fail(far.waiting_error);
    end
  end

  // A training commit switches with the link down, so forget every arm and hold while the link is down
  always @(negedge clk_core) begin
    logic [15:0] word;
    logic [31:0] header;
    if (far_link_up !== 1'b1) begin
      dut_tx_armed = 1'b0;
      dut_hold = 1'b0;
      far_hold = 1'b0;
    end

    // far die's own switch
    if (far.tx_switches != far_switches_seen) begin
      far_switches_seen = far.tx_switches;
      if (far.tx_switch_under_traffic) begin
        if (!far_hold)
          far_holds++;
        far_hold = 1'b1;
        far_hold_word = far.tx_switch_word;
        note($sformatf("far die TX maps switched under traffic at W %0d, hold expected", far_hold_word));
      end
    end

    // DUT's switch and its words, as the far die receives them
    if (far.rx_flit_words != far_rx_words_seen) begin
      far_rx_words_seen = far.rx_flit_words;
      word = far.rx_flit_lwc;
      header = far.rx_raw_header;
      if (dut_tx_armed && word == dut_tx_arm_word) begin
        dut_tx_armed = 1'b0;
        if (!dut_hold) begin
          dut_holds++;
          dut_hold_first_word = word;
          dut_first_word_sent = 1'b0;
        end
        dut_hold = 1'b1;
        dut_hold_word = word;
        note($sformatf("DUT TX maps switched under traffic at W %0d, hold expected", word));
      end else if (dut_hold && header[1:0] == FLIT_DATA && 16'(word - dut_hold_word) >= HOLD_GRACE) begin
        dut_hold_data++;
        if (dut_hold_data == 1)
          fail($sformatf("DUT sent data flit %0d at TX word %0d, %0d words after its TX switch at W %0d, before COMMIT_DONE",
                         header[9:2], word, 16'(word - dut_hold_word), dut_hold_word));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test control

  int unsigned watchdog_cycles;

  task automatic cycles(input int unsigned count);
    repeat (count) @(posedge clk_core);
  endtask

  // Assert every reset, then release the fabric and core domains and the far die. With far_held the far die stays
  // in reset for the test to release.
  task automatic reset_all(input bit far_held = 1'b0);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    far_rst_n = 1'b0;
    cycles(8);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    far_rst_n = !far_held;
    clear_window();
    note("resets released");

    // Let the bridge leave reset before the first access
    repeat (20) @(posedge clk_fab);
  endtask

  // Move off the clock edges before a reset in mid-phase, so that the reset never meets the port checks in an
  // edge's own time step
  task automatic leave_edge();
    @(posedge clk_core);
    #0.2;
  endtask

  // Wait for the far die and the DUT to carry flits
  task automatic wait_link_up(input int unsigned limit);
    int unsigned start;
    logic [31:0] status;
    start = cycle;
    status = '0;

    // Look at the trainer now and then, so that a failed training ends the wait at once
    while (!(far_link_up === 1'b1 && fab_tx_ready[0] === 1'b1) && cycle - start < limit && status[3:0] != 4'd15) begin
      @(negedge clk_core);
      if ((cycle - start) % 2048 == 2047)
        reg_read(STATUS, status);
    end
    if (far_link_up === 1'b1 && fab_tx_ready[0] === 1'b1) begin
      note($sformatf("link up after %0d cycles", cycle - start));
    end else begin
      reg_read(STATUS, status);
      fail($sformatf("link not up after %0d cycles (far die link_up %b, fab_tx_ready %b)", cycle - start, far_link_up,
                     fab_tx_ready));
      note($sformatf("STATUS %08h: TRAIN_STATE %0d, FAIL_CODE %0d", status, status[3:0], status[11:8]));
      if (status[11:8] == 4'd3)
        report_rx_lanes();
    end
  endtask

  task automatic start_traffic(input int unsigned percent);
    tx_percent = percent;
    rx_percent = percent;
    tx_enable = 1'b1;
    rx_enable = 1'b1;
  endtask

  // Stop both sources and wait until every flit offered has arrived. Flits still missing then that may be lost
  // are counted as lost.
  task automatic drain(input int unsigned limit);
    int unsigned start;
    tx_enable = 1'b0;
    rx_enable = 1'b0;
    start = cycle;
    while ((tx_flit_valid || rx_flit_valid || required(tx_queue_expected, tx_may_lose) != 0 ||
            required(rx_queue_expected, rx_may_lose) != 0) && cycle - start < limit)
      @(negedge clk_core);
    if (cycle - start >= limit) begin
      fail($sformatf("drain: %0d flits to the far die and %0d to the fabric still missing after %0d cycles",
                     required(tx_queue_expected, tx_may_lose) + tx_flit_valid,
                     required(rx_queue_expected, rx_may_lose) + rx_flit_valid, limit));
    end else begin
      tx_lost += tx_queue_expected.size();
      rx_lost += rx_queue_expected.size();
      tx_queue_expected.delete();
      rx_queue_expected.delete();
      tx_may_lose.delete();
      rx_may_lose.delete();
      note($sformatf("drained: %0d flits reached the far die, %0d reached the fabric", far_received, rx_delivered));
    end
  endtask

  // Forget flits in flight when a reset takes them
  task automatic forget_in_flight();
    note($sformatf("reset drops %0d flits to the far die and %0d to the fabric in flight",
                   tx_queue_expected.size(), rx_queue_expected.size()));
    tx_queue_expected.delete();
    rx_queue_expected.delete();
    tx_may_lose.delete();
    rx_may_lose.delete();
    tx_accept_cycle.delete();
    rx_arrival.delete();
    far_tx_seq_known = 1'b0;
    clear_window();
  endtask

  // Let a reset take the flits queued, from the tag given on
  task automatic allow_loss_tx(input logic [31:0] from_tag);
    foreach (tx_queue_expected[k])
      if (tx_queue_expected[k][63:32] >= from_tag)
        tx_may_lose[tx_queue_expected[k][63:32]] = 1'b1;
    note($sformatf("%0d flits to the far die may be lost", tx_may_lose.num()));
  endtask

  task automatic allow_loss_rx(input logic [31:0] from_tag);
    foreach (rx_queue_expected[k])
      if (rx_queue_expected[k][63:32] >= from_tag)
        rx_may_lose[rx_queue_expected[k][63:32]] = 1'b1;
    note($sformatf("%0d flits to the fabric may be lost", rx_may_lose.num()));
  endtask

  task automatic expect_equal(input int unsigned value, input int unsigned expected, input string name);
    checks++;
    if (value != expected)
      fail($sformatf("%s is %0d, expected %0d", name, value, expected));
    else
      note($sformatf("%s is %0d as expected", name, value));
  endtask

  task automatic finish_test();
    if (checks == 0)
      fail("no check ran");
    $display("%0d checks, %0d errors", checks, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Each phase of a run has its own watchdog, counted from the phase's start
  string phase_name;
  int unsigned phase_start;
  int unsigned watchdog_default;

  initial begin
    watchdog_cycles = 45000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    watchdog_default = watchdog_cycles;
    phase_start = 0;
    #1;
    wait (cycle - phase_start >= watchdog_cycles);
    fail($sformatf("watchdog: test %s, phase %s, still running after %0d cycles", test_name, phase_name,
                   watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // Start a later phase of a run as a run of its own: stop the sources, take back the far die's knobs and the
  // channel's faults, and restart the counts that a test reads whole. The phase then resets and trains again.
  task automatic start_phase(input string name);
    tx_enable = 1'b0;
    rx_enable = 1'b0;
    start_lwc = '0;
    corrupt_first_marker = 1'b0;
    corrupt_last_pattern = 1'b0;
    withhold_ack = 1'b0;
    drop_nak_count = '0;
    drop_map_ack = 1'b0;
    stale_commit_done = 1'b0;
    bad_rx_lane_valid = 1'b0;
    link_enable = 1'b1;
    far.stale_only = 1'b0;
    far.stale_xor.delete();
    far.stale_minus.delete();
    far.keep_tx_lwc = 1'b0;
    far.answer_version = PROTOCOL_VERSION;
    split_left = 0;
    hold_probe = 1'b0;
    for (int direction = 0; direction < 2; direction++) begin
      for (int lane = 0; lane < LINK_LANES; lane++) begin
        channel.revive_lane(direction, lane);
        channel.set_gap_point(direction, lane, 15);
        channel.garble_lane(direction, lane, 8'h00);
      end
      channel.garble_words(direction, 0, 0);
      channel.drop_sideband(direction, 0, '0, '0);
      channel.sideband_dropped[direction] = 0;
    end
    cycles(2);

    // Leave the clock edge, so that the reset that follows never meets the port checks in the edge's own time step
    #0.2;

    dut_replays_seen = 0;
    far_replays_seen = 0;
    far_tx_seq_known = 1'b0;
    dut_holds = 0;
    dut_hold_data = 0;
    dut_stale_done = 0;
    far_holds = 0;
    far_hold_data = 0;
    window_excess = 0;
    tx_spared = 0;
    tx_latency_min = '1;
    tx_latency_max = 0;
    tx_latency_samples = 0;
    rx_latency_min = '1;
    rx_latency_max = 0;
    rx_latency_samples = 0;

    phase_name = name;
    phase_start = cycle;
    watchdog_cycles = watchdog_default;
    note($sformatf("phase %s", name));
  endtask

  // Start a phase that goes on from the link and counts that the last phase left, with no reset or training
  task automatic continue_phase(input string name);
    phase_name = name;
    phase_start = cycle;
    watchdog_cycles = watchdog_default;
    note($sformatf("phase %s, on the last phase's training", name));
  endtask

  initial begin
    int unsigned seed;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    far_rst_n = 1'b0;
    start_lwc = '0;
    corrupt_first_marker = 1'b0;
    corrupt_last_pattern = 1'b0;
    withhold_ack = 1'b0;
    drop_nak_count = '0;
    drop_map_ack = 1'b0;
    stale_commit_done = 1'b0;
    bad_rx_lane = '0;
    bad_rx_lane_valid = 1'b0;
    link_enable = 1'b1;

    // Configure after the channel's own initial values are set
    #0.01;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    phase_name = test_name;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ {32'(seed), 32'(seed)};
    note($sformatf("test %s, seed %0d, core period %0.6f ns", test_name, seed, core_period_ns));
    case (test_name)
      "train_commit": begin
        test_train_commit();
        start_phase("hold_wrong_w");
        test_hold_wrong_w();
        continue_phase("hold_timeout");
        test_hold_timeout();
        start_phase("param_before_enable");
        test_param_before_enable();
        start_phase("param_in_fail");
        test_param_in_fail();
        continue_phase("retrain_param_count");
        test_retrain_param_count();
        start_phase("param_version");
        test_param_version();
        start_phase("param_answer_lost");
        test_param_answer_lost();
      end
      "workload": test_workload();
      "replay": test_replay();
      "lane_dead": begin
        test_lane_dead();
        start_phase("skew_limit");
        test_skew_limit();
        test_lane_gated();
        start_phase("dead_beside_late");
        test_dead_beside_late();
        start_phase("dies_in_check");
        test_dies_in_check();
        start_phase("watched_marker_lost");
        test_watched_marker_lost();
        start_phase("no_marker");
        test_no_marker();
        start_phase("dies_after_placing");
        test_dies_after_placing();
      end
      "remap": test_remap();
      "reset_core_fab": begin
        phase_name = "reset_fab";
        test_reset_fab();
        start_phase("reset_core");
        test_reset_core();
      end
      "registers": test_registers();
      "reset_alone": test_reset_alone();
      "gap_flit_edge": begin
        phase_name = "gap_phase";
        test_gap_phase();
        start_phase("flit_edge");
        test_flit_edge();
      end
      "commit_hold": begin
        test_commit_hold();
        start_phase("commit_stale_w");
        test_commit_stale_w();
        commit_w_reach_case();
      end
      "ack_garble": test_ack_garble();
      "fab_mismatch": begin
        test_fab_mismatch();
        fab_err_events();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // ---------------------------------------------------------------------------
  // Test steps

  // Deskew tolerance in words, the FIFO depth less one
  localparam int unsigned SKEW_LIMIT = DESKEW_DEPTH - 1;

  // Delay of one lane: the earliest delay of its direction, its partition's offset and one extra word on some
  // lanes. The offset is cut where needed so that the lane lies at most reach words after the earliest, because
  // a lane beyond the tolerance is found bad at training.
  function automatic int unsigned lane_delay(input int unsigned earliest, input int unsigned offset, input bit extra,
                                             input int unsigned reach);
    int unsigned room;
    room = reach - (extra ? 1 : 0);
    return earliest + ((offset < room) ? offset : room) + (extra ? 1 : 0);
  endfunction

  // Give every lane a delay from a base per module and direction, and one word more on every third lane. A base
  // is lowered where needed to keep each direction within the deskew tolerance.
  task automatic set_delays(input int unsigned to_far_base [4], input int unsigned to_dut_base [4],
                            input bit scatter);
    int unsigned far_earliest;
    int unsigned dut_earliest;
    far_earliest = to_far_base[0];
    dut_earliest = to_dut_base[0];
    for (int m = 1; m < MODULES; m++) begin
      if (to_far_base[m] < far_earliest)
        far_earliest = to_far_base[m];
      if (to_dut_base[m] < dut_earliest)
        dut_earliest = to_dut_base[m];
    end

    for (int m = 0; m < MODULES; m++) begin
      for (int p = 0; p < PHYS_LANES; p++) begin
        channel.set_delay(0, PHYS_LANES * m + p,
                          lane_delay(far_earliest, to_far_base[m] - far_earliest, scatter && p % 3 == 1, SKEW_LIMIT));
        channel.set_delay(1, PHYS_LANES * m + p,
                          lane_delay(dut_earliest, to_dut_base[m] - dut_earliest, scatter && p % 3 == 2, SKEW_LIMIT));
      end
    end
  endtask

  function automatic logic [31:0] map_word(input half_map_t half0, input half_map_t half1);
    return {2'b00, half1, 2'b00, half0};
  endfunction

  function automatic int unsigned half_lane(input int partition, input int half, input int position);
    return PHYS_LANES * partition + half_physical(half, position);
  endfunction

  // Commit new RX maps under traffic and check that every copy shows them
  task automatic commit_maps(input logic [31:0] maps [4], input int unsigned limit);
    logic [31:0] seen;
    logic [15:0] half_map;
    logic [15:0] lock;
    int unsigned start;
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    for (int p = 0; p < MODULES; p++)
      reg_write(RX_MAP0 + 12'(4 * p), maps[p]);
    reg_write(CTRL, ctrl_value | CTRL_COMMIT);
    note("commit started");

    // Wait for the switch, or for an abort, reading a partition register through the window meanwhile so that
    // window accesses meet the trainer's own
    start = cycle;
    do begin
      repeat (3) begin
        reg_read(PARTITION_WINDOW + 12'(4 * RX_LANE_ON), seen);
        checks++;
        if (seen !== 32'h0000_FFFF)
          fail($sformatf("RX_LANE_ON0 reads %08h through the window during the commit, expected 0000ffff", seen));
      end
      reg_read(IRQ_STATUS, seen);
    end while (!seen[IRQ_COMMIT_DONE] && !seen[IRQ_COMMIT_ABORT] && cycle - start < limit);
    reg_write(IRQ_STATUS, seen);
    checks++;
    if (!seen[IRQ_COMMIT_DONE] && !seen[IRQ_COMMIT_ABORT])
      fail($sformatf("commit not done after %0d cycles (IRQ_STATUS %08h)", limit, seen));
    if (seen[IRQ_COMMIT_ABORT]) begin
      fail($sformatf("commit aborted (IRQ_STATUS %08h)", seen));
      for (int p = 0; p < MODULES; p++) begin
        partition_read(p, RX_LANE_ON + 2, half_map);
        partition_read(p, 'h22, lock);
        note($sformatf("partition %0d lanes 32 to 47: RX_LANE_ON %04h, RX_LOCK %04h", p, half_map, lock));
      end
    end
    for (int p = 0; p < MODULES; p++) begin
      reg_expect(RX_MAP0 + 12'(4 * p), maps[p], $sformatf("RX_MAP%0d", p));
      partition_read(p, RX_MAP_H0, half_map);
      if (half_map !== 16'(maps[p][13:0]))
        fail($sformatf("partition %0d active RX map of half 0 is %04h, expected %04h", p, half_map, maps[p][13:0]));
      partition_read(p, RX_MAP_H0 + 1, half_map);
      if (half_map !== 16'(maps[p][29:16]))
        fail($sformatf("partition %0d active RX map of half 1 is %04h, expected %04h", p, half_map, maps[p][29:16]));
    end
  endtask

  // Compare each partition's RX word count with the count the far die sent
  task automatic check_rx_lwc();
    logic [15:0] count;
    logic [15:0] distance;
    for (int p = 0; p < MODULES; p++) begin
      partition_read(p, RX_LWC, count);
      distance = far.tx_lwc - count;
      checks++;
      if (distance > 16'd128)
        fail($sformatf("partition %0d RX lwc %04h is %0d words behind the far die's TX lwc %04h", p, count,
                       $signed(distance), far.tx_lwc));
      else
        note($sformatf("partition %0d RX lwc %04h, far die TX lwc %04h", p, count, far.tx_lwc));
    end
  endtask

  task automatic read_counter(input logic [11:0] address, output int unsigned value);
    logic [31:0] data;
    reg_read(address, data);
    value = data[15:0];
  endtask

  task automatic expect_counter(input logic [11:0] address, input int unsigned expected, input string name);
    int unsigned value;
    read_counter(address, value);
    expect_equal(value, expected, name);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Training with unequal skew per module and the far die at a non-zero count with a corrupted first
  // marker. Then the DUT commits under traffic a map that removes the one late lane of partition 2 and
  // changes six halves at one W, while the far die loses one MAP_ACK. While the DUT waits for its W, the
  // far die repairs a DUT TX lane, and the DUT's first answer to it is lost.
  task automatic test_train_commit();
    int unsigned to_far [4] = '{2, 6, 4, 9};
    int unsigned to_dut [4] = '{3, 4, 3, 2};
    logic [31:0] maps [4];
    logic [31:0] tx_map;
    int unsigned late_lane;
    int unsigned dead_lane;
    logic [15:0] lanes_on;
    logic [31:0] lock;
    int unsigned answers_before;
    int unsigned crc_errors;
    int unsigned start;

    // Every partition has its own delay, and one lane of partition 2 arrives after every other lane. Put that
    // lane exactly at the deskew tolerance and every other lane at least a word earlier. The late lane then sets
    // the link's read schedule at training and stays good, so the commit below really removes it.
    late_lane = half_lane(2, 0, 20);
    for (int m = 0; m < MODULES; m++)
      for (int p = 0; p < PHYS_LANES; p++) begin
        channel.set_delay(0, PHYS_LANES * m + p, lane_delay(2, to_far[m] - 2, p % 2 == 1, SKEW_LIMIT));
        channel.set_delay(1, PHYS_LANES * m + p, lane_delay(2, to_dut[m] - 2, m != 1 && p % 3 == 2, SKEW_LIMIT - 1));
      end
    channel.set_delay(1, late_lane, 2 + SKEW_LIMIT);
    start_lwc = 16'h0B37;
    corrupt_first_marker = 1'b1;

    reset_all();
    wait_link_up(20000);
    check_rx_lwc();
    start_traffic(100);
    cycles(200);

    // Once the far die has answered all eight MAP_REQs of the DUT's commit, it repairs DUT TX lane 27 of
    // partition 3, half 1, while the DUT waits for its W. The DUT's first answer to it is lost.
    channel.drop_sideband(0, 1, 32'hFF00_0000, 32'h8600_0000);
    bad_rx_lane = 9'(half_lane(3, 1, 27));
    answers_before = channel.sideband_opcodes[1][8'h86];
    fork
      begin
        while (channel.sideband_opcodes[1][8'h86] < answers_before + 8)
          @(negedge clk_core);
        cycles(100);
        note("far die reports a bad RX lane");
        bad_rx_lane_valid = 1'b1;
      end
    join_none

    // The DUT commits six halves at one W, and the far die loses its first answer
    drop_map_ack = 1'b1;
    maps[0] = map_word(MAP_IDENTITY, map_from_bad(12, NO_LANE));
    maps[1] = map_word(map_from_bad(10, NO_LANE), map_from_bad(9, 29));
    maps[2] = map_word(map_from_bad(20, NO_LANE), MAP_IDENTITY);
    maps[3] = map_word(map_from_bad(30, NO_LANE), map_from_bad(9, NO_LANE));
    commit_maps(maps, 10000);

    // The removed lanes now carry no flit byte, so garbage on them must not matter
    channel.kill_lane(1, late_lane, 1'b0);
    channel.kill_lane(1, half_lane(0, 1, 12), 1'b0);
    channel.kill_lane(1, half_lane(1, 0, 10), 1'b0);
    channel.kill_lane(1, half_lane(1, 1, 9), 1'b0);
    channel.kill_lane(1, half_lane(3, 0, 30), 1'b0);

    // Wait for the far die's repair to show in TX_MAP3
    start = cycle;
    do begin
      reg_read(TX_MAP0 + 12'd12, tx_map);
      if (tx_map != map_word(MAP_IDENTITY, map_from_bad(27, NO_LANE)))
        cycles(200);
    end while (tx_map != map_word(MAP_IDENTITY, map_from_bad(27, NO_LANE)) && cycle - start < 8000);
    reg_expect(TX_MAP0 + 12'd12, map_word(MAP_IDENTITY, map_from_bad(27, NO_LANE)),
               "TX_MAP3 after the far die's repair");
    channel.kill_lane(0, half_lane(3, 1, 27), 1'b0);
    expect_equal(channel.sideband_dropped[0], 1, "DUT answers to MAP_REQ lost");

    // Lane 58 (half 1, position 9) of partition 1 no longer carries flit bytes, so the commit turned it off. It
    // loses its words for a while and then comes back, and reports no FIFO error.
    dead_lane = half_lane(1, 1, 9);
    partition_expect(1, RX_LANE_ON + 3, 16'h0000, 16'h0400, "RX_LANE_ON3 of lane 58 mapped out");
    channel.kill_lane(1, dead_lane, 1'b1);
    cycles(100);
    channel.revive_lane(1, dead_lane);
    cycles(200);
    partition_expect(1, RX_FIFO_ERR + 3, 16'h0000, 16'h0400, "RX_FIFO_ERR3 of lane 58 after losing its words");

    // Lane 58 of partition 3 is the only lane mapped out of its half. Losing its words must not touch the flits
    // and, with the lane off, sets no FIFO error.
    dead_lane = half_lane(3, 1, 9);
    partition_expect(3, RX_LANE_ON + 3, 16'h0000, 16'h0400, "RX_LANE_ON3 of lane 58 of partition 3 mapped out");
    read_counter(CNT_CRC_ERR, crc_errors);
    channel.kill_lane(1, dead_lane, 1'b1);
    cycles(100);
    channel.revive_lane(1, dead_lane);
    cycles(200);
    expect_counter(CNT_CRC_ERR, crc_errors, "DUT CRC errors after lane 58 of partition 3 lost its words");
    partition_expect(3, RX_FIFO_ERR + 3, 16'h0000, 16'h0400,
                     "RX_FIFO_ERR3 of lane 58 of partition 3 after losing its words");

    // Lane 38 (half 1, position 29) of partition 1 is off too, while the far die sends the pattern on it. Enabled
    // by a write, it restarts, shows no lock until it has checked 256 words, and locks within 1,024 cycles.
    partition_read(1, RX_LANE_ON + 2, lanes_on);
    checks++;
    if (lanes_on[6] !== 1'b0)
      fail($sformatf("partition 1 RX_LANE_ON2 reads %04h after the commit, so lane 38 is still on", lanes_on));
    reg_write(PARTITION_WINDOW + 12'(4 * (RX_LANE_ON + 2)), {16'h0, lanes_on | 16'h0040});
    reg_read(PARTITION_WINDOW + 12'(4 * (RX_LOCK + 2)), lock);
    checks++;
    if (lock[6] !== 1'b0)
      fail($sformatf("partition 1 RX_LOCK2 reads %04h just after lane 38 was enabled", lock[15:0]));
    cycles(1024);
    partition_expect(1, RX_LOCK + 2, 16'h0040, 16'h0040, "RX_LOCK2 of lane 38 1,024 cycles after its enable");

    // Lane 38, now on and carrying the pattern, loses its words for a while, which underflows its FIFO. The sticky
    // error survives reads and clears on a write of 1.
    dead_lane = half_lane(1, 1, 29);
    channel.kill_lane(1, dead_lane, 1'b1);
    cycles(100);
    channel.revive_lane(1, dead_lane);
    cycles(200);
    fifo_error_clear(1, RX_FIFO_ERR + 2, 16'h0040, "lane 38");

    cycles(300);
    drain(3000);
    check_rx_lwc();
    expect_counter(CNT_CRC_ERR, 0, "DUT CRC errors");
    expect_equal(far_crc_errors, 0, "far die CRC errors");
    expect_equal(dut_replays_seen + far_replays_seen, 0, "replays");
  endtask

  // Sustained traffic both ways: throughput, latencies and one replay
  task automatic test_workload();
    int unsigned to_far [4] = '{3, 3, 4, 3};
    int unsigned to_dut [4] = '{3, 4, 3, 3};
    int unsigned tx_start;
    int unsigned rx_start;
    int unsigned tx_window;
    int unsigned rx_window;
    int unsigned lane_errors;
    int unsigned lane_errors_before;
    int unsigned throughput_target;
    int unsigned latency_limit;

    throughput_target = (bad_input == "figures") ? 1601 : 1600;
    latency_limit = (bad_input == "figures") ? 5 : 6;
    set_delays(to_far, to_dut, 1'b1);
    reset_all();
    wait_link_up(20000);

    start_traffic(100);
    cycles(300);
    read_counter(CNT_LANE_ERR, lane_errors_before);

    // Start the window on a clock edge, so that it holds exactly 1,700 sampling points
    @(posedge clk_core);
    tx_start = tx_accepted;
    rx_start = rx_delivered;
    cycles(1700);
    tx_window = tx_accepted - tx_start;
    rx_window = rx_delivered - rx_start;
    $display("FIGURE tx_flits_per_1700 %0d", tx_window);
    $display("FIGURE rx_flits_per_1700 %0d", rx_window);
    checks++;
    if (tx_window < throughput_target || rx_window < throughput_target)
      fail($sformatf("saturated throughput %0d and %0d flits in 1700 cycles, expected %0d", tx_window, rx_window,
                     throughput_target));

    // More traffic as activity for power
    cycles(600);
    expect_equal(dut_replays_seen, 0, "DUT replays before the error");
    expect_equal(far_replays_seen, 0, "far die replays before the error");

    // One flit to the far die corrupted: time the DUT's replay
    measure_replay = 1'b1;
    channel.inject_errors(0, 10, 1, 1'b1);
    cycles(400);
    drain(3000);
    expect_equal(dut_replays_seen, 1, "DUT replays after one error");
    checks++;
    if (measure_replay)
      fail("no replay seen after the error");

    // Replay latency: the cycles from the NAK word's last lane at phy_rx_data to the first replayed word at
    // phy_tx_data, less the 12 cycles that the specification puts ahead of the buffer read (5 cycles to R5,
    // where the top takes the NAK, and 7 cycles of drain and read issue). What is left is the read to the pins.
    $display("FIGURE nak_to_replay_cycles %0d", nak_to_replay_cycles);
    $display("FIGURE replay_latency_cycles %0d", int'(nak_to_replay_cycles) - 12);
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    $display("FIGURE rx_latency_cycles %0d", rx_latency_max);
    note($sformatf("latency ranges: TX %0d to %0d over %0d flits, RX %0d to %0d over %0d flits", tx_latency_min,
                   tx_latency_max, tx_latency_samples, rx_latency_min, rx_latency_max, rx_latency_samples));
    checks++;
    if (tx_latency_samples == 0 || rx_latency_samples == 0)
      fail("no latency measured");
    if (tx_latency_max > latency_limit || rx_latency_max > latency_limit)
      fail($sformatf("latency TX %0d, RX %0d cycles, above the limit of %0d", tx_latency_max, rx_latency_max,
                     latency_limit));
    if (int'(nak_to_replay_cycles) - 12 > latency_limit - 2)
      fail($sformatf("replay latency %0d cycles, above the limit of 4", int'(nak_to_replay_cycles) - 12));

    // Traffic on a clean link raises no lane error, which includes a new and a replayed flit meeting in one slot
    read_counter(CNT_LANE_ERR, lane_errors);
    expect_equal(lane_errors - lane_errors_before, 0, "DUT CNT_LANE_ERR under traffic");
    if (lane_errors != lane_errors_before)
      report_fifo_errors();
  endtask

  // Corrupt some consecutive data flits in one direction and count what each end does about it
  task automatic replay_case(input int direction, input int unsigned words, input bit lose_nak, input string name);
    int unsigned crc_before;
    int unsigned replays_before;
    int unsigned counter_before;
    int unsigned far_crc_before;
    int unsigned far_naks_before;
    int unsigned dut_naks_before;
    int unsigned far_replays_before;
    int unsigned value;

    note($sformatf("case: %s", name));
    read_counter(CNT_CRC_ERR, crc_before);
    read_counter(CNT_REPLAY, counter_before);
    far_crc_before = far_crc_errors;
    far_naks_before = far_naks_sent;
    dut_naks_before = dut_nak_words;
    replays_before = dut_replays_seen;
    far_replays_before = far_replays_seen;
    if (lose_nak)
      drop_nak_count = drop_nak_count + 4'd1;
    channel.inject_errors(direction, (direction == 0) ? 12 : 21, words, 1'b1);
    cycles(lose_nak ? 1000 : 400);

    if (direction == 0) begin
      expect_equal(far_crc_errors - far_crc_before, words, {name, ": far die CRC errors"});
      expect_equal(far_naks_sent - far_naks_before, 1, {name, ": far die NAKs sent"});
      expect_equal(dut_replays_seen - replays_before, 1, {name, ": DUT replays seen at the lanes"});
      read_counter(CNT_REPLAY, value);
      expect_equal(value - counter_before, 1, {name, ": DUT CNT_REPLAY"});
    end else begin
      read_counter(CNT_CRC_ERR, value);
      expect_equal(value - crc_before, words, {name, ": DUT CNT_CRC_ERR"});
      expect_equal(dut_nak_words - dut_naks_before, 1, {name, ": DUT NAKs seen at the lanes"});
      expect_equal(far_replays_seen - far_replays_before, 1, {name, ": far die replays seen at the lanes"});
    end
  endtask

  // A data flit to the DUT whose header CRC-8 alone is bad. The header is not used, so the flit is dropped as an
  // error event and the far die replays it. The lane monitor cannot read that header, so the far die's own replay
  // count is taken.
  task automatic header_error_case();
    int unsigned crc_before;
    int unsigned naks_before;
    int unsigned replays_before;
    int unsigned value;

    note("case: one header CRC-8 error to the DUT under a good flit CRC");
    read_counter(CNT_CRC_ERR, crc_before);
    naks_before = dut_nak_words;
    replays_before = far_replays;
    far.spoil_header_crc(1);
    cycles(400);
    read_counter(CNT_CRC_ERR, value);
    expect_equal(value - crc_before, 1, "header CRC-8 error: DUT CNT_CRC_ERR");
    expect_equal(dut_nak_words - naks_before, 1, "header CRC-8 error: DUT NAKs seen at the lanes");
    expect_equal(far_replays - replays_before, 1, "header CRC-8 error: far die replays");
  endtask

  // CRC errors with replay in both directions at long PHY latency, then ACKs withheld until the window is
  // full and a NAK, then an idle link that must not replay
  task automatic test_replay();
    int unsigned to_far [4] = '{13, 14, 13, 13};
    int unsigned to_dut [4] = '{40, 41, 40, 42};
    logic [31:0] state;
    int unsigned replays_before;
    int unsigned far_replays_before;
    int unsigned counter_before;
    int unsigned received_before;
    int unsigned far_crc_before;
    int unsigned start;

    set_delays(to_far, to_dut, 1'b1);
    reset_all();
    wait_link_up(20000);
    start_traffic(100);
    cycles(300);

    // Clean lanes report no lane error through training and the start of flits
    expect_counter(CNT_LANE_ERR, 0, "DUT CNT_LANE_ERR after link-up");
    replay_case(0, 1, 1'b0, "one error to the far die");
    replay_case(1, 1, 1'b0, "one error to the DUT");
    replay_case(0, 2, 1'b0, "two errors in a row to the far die");
    replay_case(1, 2, 1'b0, "two errors in a row to the DUT");
    replay_case(0, 1, 1'b1, "one error to the far die, first NAK lost");
    header_error_case();

    // A replayed flit is corrupted too, so the far die's resent NAK replays the same flits a second time, and
    // they must still come from the buffer unchanged
    note("case: one error to the far die and one in the replay");
    replays_before = dut_replays_seen;
    far_crc_before = far_crc_errors;
    channel.inject_errors(0, 12, 1, 1'b1);
    start = cycle;
    while (dut_replays_seen == replays_before && cycle - start < 1000)
      @(negedge clk_core);
    channel.inject_errors(0, 12, 1, 1'b1);
    cycles(1000);
    expect_equal(far_crc_errors - far_crc_before, 2, "error in the replay: far die CRC errors");
    expect_equal(dut_replays_seen - replays_before, 2, "error in the replay: DUT replays seen at the lanes");
    drain(3000);
    expect_counter(CNT_SEQ_DROP, 0, "DUT CNT_SEQ_DROP");

    // ACKs withheld: the window fills to exactly 64, a NAK acknowledges part of it and replays the rest
    note("ACKs withheld");
    withhold_ack = 1'b1;
    tx_enable = 1'b1;
    start = cycle;
    received_before = far_received;
    while (far_received < received_before + 20 && cycle - start < 2000)
      @(negedge clk_core);
    replays_before = dut_replays_seen;
    channel.inject_errors(0, 14, 1, 1'b1);
    cycles(500);
    note($sformatf("ACKs withheld: %0d flits accepted, %0d acknowledged", tx_sequence_accepted, tx_sequence_acked));
    expect_equal(tx_sequence_accepted - tx_sequence_acked, RETRY_WINDOW, "flits accepted beyond the last ACK");
    reg_read(RETRY_STATE, state);
    expect_equal(state[22:16], RETRY_WINDOW, "RETRY_STATE unacknowledged flits");
    expect_equal(dut_replays_seen - replays_before, 1, "DUT replays after the NAK");
    withhold_ack = 1'b0;
    cycles(200);
    drain(3000);

    // ACKs withheld again and the first new flit lost with its NAK: the window fills with flits that the far die
    // does not hold, idle flits pass, and the far die's resent NAK replays the whole window
    cycles(200);
    note("ACKs withheld, first flit and its NAK lost");
    withhold_ack = 1'b1;
    drop_nak_count = drop_nak_count + 4'd1;
    channel.inject_errors(0, 14, 1, 1'b1);
    replays_before = dut_replays_seen;
    received_before = far_received;
    tx_enable = 1'b1;
    cycles(300);
    expect_equal(tx_sequence_accepted - tx_sequence_acked, RETRY_WINDOW, "flits accepted behind the lost one");
    expect_equal(far_received - received_before, 0, "flits received behind the lost one");
    start = cycle;
    while (far_received < received_before + RETRY_WINDOW && cycle - start < 1500)
      @(negedge clk_core);
    expect_equal(far_received - received_before, RETRY_WINDOW, "flits received after the NAK was resent");
    expect_equal(dut_replays_seen - replays_before, 1, "DUT replays of the whole window");
    withhold_ack = 1'b0;
    cycles(200);
    drain(3000);

    // Idle and fully acknowledged: three replay timeouts pass without a replay. The last ACK needs a round trip
    // after the drain.
    cycles(200);
    reg_write(RETRY_TIMERS, 32'h0200_0100);
    replays_before = dut_replays_seen;
    far_replays_before = far_replays_seen;
    read_counter(CNT_REPLAY, counter_before);
    reg_read(RETRY_STATE, state);
    expect_equal(state[22:16], 0, "RETRY_STATE unacknowledged flits when idle");
    cycles(900);
    expect_equal(dut_replays_seen, replays_before, "DUT replays while idle");
    expect_equal(far_replays_seen, far_replays_before, "far die replays while idle");
    expect_counter(CNT_REPLAY, counter_before, "DUT CNT_REPLAY while idle");

    // A retrain with every flit acknowledged leaves an empty range to resend, which is not a replay
    reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
    wait_status_bit(STATUS_LINK_UP, 1'b0, 2000, "LINK_UP");
    wait_link_up(20000);
    cycles(300);
    expect_counter(CNT_REPLAY, counter_before, "DUT CNT_REPLAY after a retrain with nothing to resend");
    expect_equal(dut_replays_seen, replays_before, "DUT replays after a retrain with nothing to resend");
  endtask

  // Read a register of the partition that CTRL.PART_SEL selects until one of its bits takes a value
  task automatic wait_window_bit(input int register_index, input int bit_index, input logic value,
                                 input int unsigned limit, input string name);
    logic [31:0] data;
    int unsigned start;
    start = cycle;
    do begin
      reg_read(PARTITION_WINDOW + 12'(4 * register_index), data);
      if (cycle - start > limit) begin
        fail($sformatf("%s not %b after %0d cycles", name, value, limit));
        return;
      end
    end while (data[bit_index] !== value);
  endtask

  // A data lane to the DUT dies under traffic and the retry limit retrains the link around it. In the second
  // alignment of that retraining lane 44 of partition 2 (half 1, position 23), one of the latest lanes, loses the
  // marker that its aligning read takes, so it underflows there and its FIFO restarts empty (interface document,
  // Partition timing). Lane 44 was on in that measurement and partition 2 placed the decision, so the second check
  // is not final (training document, Alignment). A third alignment runs with lane 44 off, enables it again before
  // its read schedule starts, and keeps it.
  task automatic test_lane_dead();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{3, 3, 4, 3};
    logic [31:0] seen;
    logic [31:0] status;
    logic [31:0] lock;
    int unsigned start;
    string states;
    logic [3:0] last_state;
    int unsigned check_entries;
    int unsigned restart_lane;
    logic [15:0] marker_word;
    int unsigned failures_before;
    bit map_request_done;

    set_delays(to_far, to_dut, 1'b1);
    far.keep_tx_lwc = 1'b1;
    reset_all();
    wait_link_up(20000);
    reg_write(RETRY_TIMERS, 32'h0200_0100);
    reg_write(RETRY_LIMITS, 32'h0000_8004);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    start_traffic(100);
    cycles(300);

    channel.kill_lane(1, half_lane(1, 0, 9), 1'b0);
    note("lane 9 of partition 1 to the DUT dead");
    wait_irq(IRQ_LINK_DOWN, 8000, "LINK_DOWN", seen);
    checks++;
    if (!seen[IRQ_RETRAIN])
      fail($sformatf("link went down without a retrain request (IRQ_STATUS %08h)", seen));

    // Find the measured marker from partition 2's STATUS. The first arm stops the read schedule (bit 0), and the
    // marker record (bit 1) is set by the first marker, cleared by the second arm and set by the measured marker.
    restart_lane = half_lane(2, 1, 23);
    ctrl_value[5:4] = 2'd2;
    reg_write(CTRL, ctrl_value);
    wait_window_bit(PARTITION_STATUS, 0, 1'b0, 4000, "partition 2 read schedule stopped");

    // The first arm also stops the top's RX lwc, so a MAP_REQ for the DUT's RX side whose W lies behind that count
    // must be refused. Send one with W 512 words behind the far die's TX lwc 300 cycles after the arm, once the next
    // marker has passed and well before rx_rd_go, beside the register reads below. Tag 0 is never taken for a repeat,
    // so the far die's own MAP_REQs that follow keep their answers. +bad_input=map_req puts W 512 words ahead instead.
    map_request_done = 1'b0;
    fork
      begin
        logic [63:0] answer;
        logic [15:0] word;
        int unsigned sent;
        cycles(300);
        word = (bad_input == "map_req") ? far.tx_lwc + 16'd512 : far.tx_lwc - 16'd512;
        channel.capture_sideband(RESPONSE | SB_MAP_REQ);
        channel.inject_sideband(sideband_message(SB_MAP_REQ, 4'd0, 4'd0,
                                                 sb_map_payload(1'b0, 1, 0, MAP_IDENTITY, word)));
        sent = cycle;
        while (peer_responses.size() == 0 && cycle - sent < 200)
          @(negedge clk_core);
        void'(channel.sideband_capture_opcodes.pop_back());
        checks++;
        if (peer_responses.size() == 0) begin
          fail("no answer to a MAP_REQ for the DUT's RX side during ALIGN");
        end else begin
          answer = peer_responses.pop_front();
          if (answer[63:56] != (RESPONSE | SB_MAP_REQ) || answer[51:48] != SB_REFUSED)
            fail($sformatf("MAP_REQ for the DUT's RX side at W %0d during ALIGN answered %016h, expected REFUSED",
                           word, answer));
          else
            note($sformatf("MAP_REQ for the DUT's RX side at W %0d during ALIGN refused", word));
        end
        map_request_done = 1'b1;
      end
    join_none

    wait_window_bit(PARTITION_STATUS, 1, 1'b1, 1000, "partition 2 first marker record");
    wait_window_bit(PARTITION_STATUS, 1, 1'b0, 1000, "partition 2 marker record cleared by the second arm");
    wait_window_bit(PARTITION_STATUS, 1, 1'b1, 1000, "partition 2 measured marker record");

    // Training finds dead lane 9 bad and aligns once more. Wait for that measurement.
    wait_window_bit(PARTITION_STATUS, 0, 1'b1, 1000, "partition 2 read schedule started");
    wait_window_bit(PARTITION_STATUS, 0, 1'b0, 4000, "partition 2 read schedule stopped for the second alignment");
    wait_window_bit(PARTITION_STATUS, 1, 1'b1, 1000, "partition 2 first marker record of the second alignment");
    wait_window_bit(PARTITION_STATUS, 1, 1'b0, 1000, "partition 2 marker record cleared again");
    wait_window_bit(PARTITION_STATUS, 1, 1'b1, 1000, "partition 2 measured marker record of the second alignment");

    // Corrupt the next marker word on the lane as the channel takes it from the far die
    marker_word = {far.tx_lwc[15:8] + 8'd1, 8'h00};
    do
      @(negedge clk_core);
    while (far.tx_lwc != marker_word + 16'd1);
    channel.inject_errors(1, restart_lane, 1, 1'b0);
    note($sformatf("marker of TX word %0d lost on lane 44 of partition 2", marker_word));
    wait (map_request_done);

    // The first arm of the retrain restarts every RX lane, so no lane of partition 1 shows lock as the check
    // starts. Locks take 272 cycles from the start of the read schedule, longer than a status read and a window read.
    // The far die keeps its TX word count, so its pattern matches the old read schedule and no pattern error clears
    // a lock before that arm.
    ctrl_value[5:4] = 2'd1;
    reg_write(CTRL, ctrl_value);
    start = cycle;
    do
      reg_read(STATUS, status);
    while (status[3:0] < 4'd4 && cycle - start < 20000);
    reg_read(PARTITION_WINDOW + 12'(4 * (RX_LOCK + 2)), lock);
    checks++;
    if (status[3:0] != 4'd4)
      fail($sformatf("retrain seen in TRAIN_STATE %0d, not at the start of CHECK", status[3:0]));
    else if (lock !== 32'h0)
      fail($sformatf("partition 1 RX_LOCK2 reads %08h at the start of CHECK, expected 0", lock));
    else
      note("no lane locked at the start of CHECK");

    // Count the checks from this one to UP. Exactly one more alignment and check must run.
    start = cycle;
    states = $sformatf("%0d", status[3:0]);
    check_entries = (status[3:0] == 4'd4) ? 1 : 0;
    last_state = status[3:0];
    while (status[3:0] != 4'd9 && status[3:0] != 4'd15 && cycle - start < 20000) begin
      reg_read(STATUS, status);
      if (status[3:0] != last_state) begin
        states = {states, $sformatf(", %0d", status[3:0])};
        if (status[3:0] == 4'd4)
          check_entries++;
      end
      last_state = status[3:0];
    end
    note($sformatf("TRAIN_STATE from the second check: %s", states));
    expect_equal(check_entries, 2, "checks from the second one to UP");
    wait_link_up(20000);
    reg_expect(RX_MAP0 + 12'd4, map_word(map_from_bad(9, NO_LANE), MAP_IDENTITY), "RX_MAP1 after retraining");

    // Expect lane 44 of partition 2 kept in the map and on, locked, and with no FIFO error, marker miss or pattern
    // error from the third alignment. The reads run within the 300 cycles of traffic, so that the phase takes no
    // longer.
    start = cycle;
    failures_before = failures;
    reg_expect(RX_MAP0 + 12'd8, map_word(MAP_IDENTITY, MAP_IDENTITY), "RX_MAP2 after retraining");
    partition_expect(2, RX_LANE_ON + 2, 16'h1000, 16'h1000, "RX_LANE_ON of lane 44");
    partition_expect(2, RX_FIFO_ERR + 2, 16'h0000, 16'h1000, "RX_FIFO_ERR of lane 44");
    partition_expect(2, RX_MARK_MISS + 2, 16'h0000, 16'h1000, "RX_MARK_MISS of lane 44");
    partition_expect(2, RX_LOCK + 2, 16'h1000, 16'h1000, "RX_LOCK of lane 44");
    partition_expect(2, RX_ERR_CNT + 44, (bad_input == "counters") ? 16'd1 : 16'd0, 16'h00FF,
                     "RX_ERR_CNT of lane 44");
    if (cycle - start < 300)
      cycles(300 - (cycle - start));
    drain(3000);

    // Read the errors again after the traffic
    partition_expect(2, RX_FIFO_ERR + 2, 16'h0000, 16'h1000, "RX_FIFO_ERR of lane 44 after traffic");
    partition_expect(2, RX_ERR_CNT + 44, 16'd0, 16'h00FF, "RX_ERR_CNT of lane 44 after traffic");
    if (failures == failures_before)
      note("lane 44 of partition 2 kept, on and locked, with no FIFO error, marker miss or pattern error");
  endtask

  // Core reset alone in mid-traffic and mid-access, then an access in the first fabric cycle after it. The
  // trainer must start again with the far die.
  task automatic core_reset_step();
    logic error_in_flight;
    logic error_first;
    logic error_during;
    logic [31:0] data;
    bit in_flight_done;
    int unsigned waited;
    int unsigned start;

    start_traffic(100);
    cycles(300);

    // Write in its data phase when the core reset asserts, off the clock edges
    in_flight_done = 1'b0;
    fork
      begin
        ahb.write32(IRQ_ENABLE, 32'h0000_00AA, error_in_flight);
        in_flight_done = 1'b1;
      end
    join_none
    repeat (2) @(posedge clk_fab);
    #0.37;
    checks++;
    if (in_flight_done)
      fail("the write ended before the reset could meet it");
    rst_core_n = 1'b0;
    note("core reset asserted in mid-access and mid-traffic");

    // The far die is reset with the DUT's core, because the DUT's restart at sequence 0 cannot meet a far die
    // that keeps its own retry state
    far_rst_n = 1'b0;
    forget_in_flight();

    // Train again with every lane to the DUT at 3 cycles and noise on lane 0 of partition 0 and on lane 58 of
    // partitions 1 and 3. Those lanes show no marker, so the read schedule starts at the deskew cap, and the
    // count byte on logical lane 0 is noise until the training map takes effect.
    for (int lane = 0; lane < MODULES * PHYS_LANES; lane++)
      channel.set_delay(1, lane, 3);
    channel.kill_lane(1, half_lane(0, 0, 0), 1'b0);
    channel.kill_lane(1, half_lane(1, 1, 9), 1'b0);
    channel.kill_lane(1, half_lane(3, 1, 9), 1'b0);
    while (!in_flight_done)
      @(negedge clk_fab);
    checks++;
    if (!error_in_flight)
      fail("a write in its data phase when the core reset asserted ended with OKAY");

    // Every transfer from 8 fabric cycles after the core reset asserts ends with ERROR
    repeat (8) @(posedge clk_fab);
    ahb.read32(ID, data, error_during);
    checks++;
    if (!error_during)
      fail("a read during the core reset ended with OKAY");
    cycles(4);

    // Release off the clock edges, then access at once
    #0.29;
    rst_core_n = 1'b1;
    far_rst_n = 1'b1;
    ahb.write32(IRQ_ENABLE, 32'h0000_0155, error_first);
    note($sformatf("first write after the core reset ended with %s", error_first ? "ERROR" : "OKAY"));
    read_until_okay(IRQ_ENABLE, 40, data, waited);
    checks++;
    if (data !== (error_first ? 32'h0 : 32'h155))
      fail($sformatf("IRQ_ENABLE reads %08h after a first write that ended with %s", data,
                     error_first ? "ERROR" : "OKAY"));

    // Training starts again: PARAM is exchanged and both patterns run
    start = cycle;
    do
      reg_read(STATUS, data);
    while (data[3:0] < 4'd2 && cycle - start < 3000);
    checks++;
    if (data[3:0] < 4'd2 || data[3:0] == 4'd15)
      fail($sformatf("training did not start again after the core reset (STATUS %08h)", data));
    else
      note($sformatf("training under way after the core reset, TRAIN_STATE %0d", data[3:0]));
  endtask

  // Core reset alone: the link trains again round noisy lanes, comes up and carries every flit offered after it
  task automatic test_reset_core();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{3, 4, 3, 3};

    set_delays(to_far, to_dut, 1'b1);
    reset_all();
    wait_link_up(20000);
    core_reset_step();
    wait_link_up(20000);
    reg_expect(RX_MAP0, map_word(map_from_bad(0, NO_LANE), MAP_IDENTITY), "RX_MAP0 after the noisy training");
    reg_expect(RX_MAP0 + 12'd4, map_word(MAP_IDENTITY, map_from_bad(9, NO_LANE)), "RX_MAP1 after the noisy training");
    reg_expect(RX_MAP0 + 12'd12, map_word(MAP_IDENTITY, map_from_bad(9, NO_LANE)), "RX_MAP3 after the noisy training");
    check_rx_lwc();
    cycles(400);
    drain(3000);
  endtask

  task automatic test_reset_fab();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{3, 3, 3, 3};

    // Lane 36 of partition 0 arrives a word after every other lane, inside the tolerance, so it alone sets the read
    // schedule at training and must stay good
    set_delays(to_far, to_dut, 1'b1);
    channel.set_delay(1, half_lane(0, 1, 31), to_dut[0] + SKEW_LIMIT);
    reset_all();
    window_reset_sweep();
    wait_link_up(20000);
    for (int p = 0; p < MODULES; p++)
      reg_expect(RX_MAP0 + 12'(4 * p), 32'h3FFF_3FFF, $sformatf("RX_MAP%0d with lane 36 of partition 0 the latest", p));
    fabric_reset_step();
    release_access_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  int unsigned far_link_drops;

  initial far_link_drops = 0;

  always @(negedge far_link_up)
    if (far_rst_n === 1'b1)
      far_link_drops++;

  // Poll a register until the bridge answers OKAY
  task automatic read_until_okay(input logic [11:0] address, input int unsigned limit, output logic [31:0] data,
                                 output int unsigned waited);
    logic error;
    waited = 0;
    do begin
      ahb.read32(address, data, error);
      waited++;
    end while (error && waited < limit);
    checks++;
    if (error)
      fail($sformatf("AHB still answers ERROR after %0d reads", limit));
  endtask

  // Fabric reset alone in mid-access, then an access in the first fabric cycle after it: the link and
  // traffic carry on
  task automatic fabric_reset_step();
    logic error_in_flight;
    logic error_first;
    logic [31:0] data;
    bit in_flight_done;
    int unsigned waited;
    int unsigned drops_before;

    reg_write(IRQ_ENABLE, 32'h1 << IRQ_LINK_UP);
    start_traffic(100);
    cycles(200);
    @(negedge clk_fab);
    checks++;
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with LINK_UP pending and enabled");
    drops_before = far_link_drops;

    // Read in flight when the reset asserts
    in_flight_done = 1'b0;
    fork
      begin
        ahb.read32(ID, data, error_in_flight);
        in_flight_done = 1'b1;
      end
    join_none
    repeat (2) @(posedge clk_fab);
    #0.41;
    rst_fab_n = 1'b0;
    note("fabric reset asserted in mid-access and mid-traffic");

    // The slave's flip-flops reset synchronously, so give it 4 cycles to react
    repeat (4) @(negedge clk_fab);
    repeat (4) begin
      @(negedge clk_fab);
      checks++;
      if (ahb_irq !== 1'b0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("during the fabric reset ahb_irq %b, ahb_hreadyout %b, ahb_hresp %b", ahb_irq, ahb_hreadyout,
                       ahb_hresp));
    end
    while (!in_flight_done)
      @(negedge clk_fab);

    // Release off the clock edges, then access in the first cycle after the slave's own reset ends, which is
    // the second rising edge
    #0.13;
    rst_fab_n = 1'b1;
    @(posedge clk_fab);
    ahb.write32(IRQ_ENABLE, 32'h3, error_first);
    note($sformatf("first write after the fabric reset ended with %s", error_first ? "ERROR" : "OKAY"));
    read_until_okay(IRQ_ENABLE, 40, data, waited);
    checks++;
    if (data !== (error_first ? 32'h1 : 32'h3))
      fail($sformatf("IRQ_ENABLE reads %08h after a first write that ended with %s", data,
                     error_first ? "ERROR" : "OKAY"));
    @(negedge clk_fab);
    checks++;
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low after the fabric reset with LINK_UP pending and enabled");

    cycles(300);
    expect_equal(far_link_drops - drops_before, 0, "link drops during the fabric reset");
    reg_read(IRQ_STATUS, data);
    checks++;
    if (data[IRQ_LINK_DOWN])
      fail("LINK_DOWN raised by a fabric reset");
    drain(3000);
  endtask

  // One fabric reset of the given length with a transfer of ERR_THRESH whose address phase is sampled at the first
  // or the second clk_fab edge after the release. The transfer may wait or end with ERROR, but one that ends with
  // OKAY must have been carried out.
  task automatic release_access_case(input int unsigned length, input int unsigned sample_edge, input bit write,
                                     inout logic [31:0] threshold);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] read_back;
    logic error;
    bit done;
    int unsigned waited;
    string name;

    if (write)
      name = $sformatf("write of ERR_THRESH at edge %0d after a %0d-cycle fabric reset", sample_edge, length);
    else
      name = $sformatf("read of ERR_THRESH at edge %0d after a %0d-cycle fabric reset", sample_edge, length);
    value = {24'h0, threshold[7:0] + 8'h11};

    // Assert off the clock edges
    @(posedge clk_fab);
    #0.2;
    rst_fab_n = 1'b0;
    repeat (length - 1) @(posedge clk_fab);

    // Release just after an edge. For the first edge the master drives its address phase in the same cycle,
    // as one does that leaves reset with the slave.
    done = 1'b0;
    if (sample_edge == 1)
      fork
        begin
          ahb.transfer(write, ERR_THRESH, value, 3'd2, data, error);
          done = 1'b1;
        end
      join_none
    @(posedge clk_fab);
    #0.05;
    rst_fab_n = 1'b1;
    if (sample_edge == 1)
      wait (done);
    else
      ahb.transfer(write, ERR_THRESH, value, 3'd2, data, error);
    if (error)
      note({name, " ended with ERROR"});
    else
      note({name, " ended with OKAY"});

    // Check the transfer's effect once the bridge is out
    read_until_okay(ERR_THRESH, 40, read_back, waited);
    checks++;
    if (write && !error && read_back !== value)
      fail($sformatf("%s ended with OKAY, but ERR_THRESH reads %08h, not %08h", name, read_back, value));
    else if (write && error && read_back !== threshold)
      fail($sformatf("%s ended with ERROR, but ERR_THRESH reads %08h, not %08h", name, read_back, threshold));
    else if (!write && !error && data !== threshold)
      fail($sformatf("%s ended with OKAY and data %08h, but ERR_THRESH holds %08h", name, data, threshold));
    threshold = read_back;
  endtask

  // Fabric resets of 2 to 5 cycles, each with a write and a read sampled at either edge after the release
  task automatic release_access_sweep();
    logic [31:0] threshold;

    threshold = 32'h5A;
    reg_write(ERR_THRESH, threshold);
    for (int unsigned length = 2; length <= 5; length++)
      for (int unsigned sample_edge = 1; sample_edge <= 2; sample_edge++) begin
        release_access_case(length, sample_edge, 1'b1, threshold);
        release_access_case(length, sample_edge, 1'b0, threshold);
      end
  endtask

  // A two-cycle fabric reset while a window read of RX_LOCK waits behind the trainer's reads of the lane
  // registers, asserted the given cycles after the read's address phase. Then either ID is read until a read gets
  // OKAY, or ERR_THRESH is written until a write gets OKAY and ID and ERR_THRESH are read.
  task automatic window_reset_case(input int unsigned delay, input bit write_first, input logic [7:0] value);
    logic [31:0] data;
    logic error;
    bit done;
    int unsigned waited;
    string name;

    name = $sformatf("fabric reset at cycle %0d of a window read", delay);

    // Start the window read and reset after its address phase
    done = 1'b0;
    @(negedge clk_fab);
    fork
      begin
        ahb.read32(PARTITION_WINDOW + 12'(4 * RX_LOCK), data, error);
        done = 1'b1;
      end
    join_none
    repeat (2 + delay) @(posedge clk_fab);
    #0.2;
    rst_fab_n = 1'b0;
    repeat (2) @(posedge clk_fab);
    #0.05;
    rst_fab_n = 1'b1;
    wait (done);

    // Access from the third edge after the release
    @(posedge clk_fab);
    if (!write_first) begin
      read_until_okay(ID, 40, data, waited);
      checks++;
      if (data !== 32'hD2D0_0001)
        fail($sformatf("ID reads %08h at the first OKAY after a %s, expected d2d00001", data, name));
      note($sformatf("%s: ID read %0d times", name, waited));
      return;
    end
    waited = 0;
    do begin
      ahb.write32(ERR_THRESH, {24'h0, value}, error);
      waited++;
    end while (error && waited < 40);
    checks++;
    if (error)
      fail($sformatf("AHB still answers ERROR after %0d writes", waited));
    reg_read(ID, data);
    checks++;
    if (data !== 32'hD2D0_0001)
      fail($sformatf("ID reads %08h after a %s and an OKAY write of ERR_THRESH, expected d2d00001", data, name));
    reg_read(ERR_THRESH, data);
    checks++;
    if (data !== {24'h0, value})
      fail($sformatf("ERR_THRESH reads %08h after a %s and its OKAY write of %02h", data, name, value));
    note($sformatf("%s: ERR_THRESH written %0d times", name, waited));
  endtask

  // Window reads with a fabric reset from 490 cycles after CHECK starts, over the trainer's reads of the lane
  // registers
  task automatic window_reset_sweep();
    logic [31:0] status;
    int unsigned check_start;
    int unsigned index;

    ctrl_value[5:4] = 2'd2;
    reg_write(CTRL, ctrl_value);
    check_start = cycle;
    do
      reg_read(STATUS, status);
    while (status[3:0] != 4'd4 && cycle - check_start < 20000);
    check_start = cycle;
    note("training in CHECK");

    cycles(490);
    index = 0;
    while (cycle - check_start < 900) begin
      window_reset_case(index % 4, index / 4 % 2, 8'h50 + 8'(index));
      index++;
    end
    note($sformatf("%0d window reads with a fabric reset, up to %0d cycles into CHECK", index, cycle - check_start));
    reg_write(ERR_THRESH, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Remap, registers and mailboxes

  // Bad lane pairs {5,6}, {31,32} and {32,33} in both halves of one partition each, in both directions, found
  // by training, then traffic over the maps
  task automatic test_remap();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{3, 3, 3, 3};
    int bad [3][2] = '{'{5, 6}, '{31, 32}, '{32, 33}};
    logic [15:0] half_word;
    half_map_t expected;
    int partition;
    half_map_t rx_maps [4];
    half_map_t tx_maps [4];
    logic [79:0] used;

    // Partition 1 to 3 to the DUT get {5,6}, {31,32} and {32,33}; to the far die the same pairs go to
    // partitions 3, 1 and 2, so that no lane of the header and tag of partition 0 is touched
    set_delays(to_far, to_dut, 1'b1);
    for (int c = 0; c < 3; c++)
      for (int h = 0; h < 2; h++)
        for (int k = 0; k < 2; k++) begin
          channel.kill_lane(1, half_lane(c + 1, h, bad[c][k]), 1'b0);
          channel.kill_lane(0, half_lane((c + 2) % 3 + 1, h, bad[c][k]), 1'b0);
        end

    reset_all();
    wait_link_up(20000);
    reg_expect(RX_MAP0, 32'h3FFF_3FFF, "RX_MAP0");
    reg_expect(TX_MAP0, 32'h3FFF_3FFF, "TX_MAP0");
    for (int c = 0; c < 3; c++) begin
      expected = map_from_bad(bad[c][0], bad[c][1]);
      reg_expect(RX_MAP0 + 12'(4 * (c + 1)), map_word(expected, expected), $sformatf("RX_MAP%0d", c + 1));
      partition = (c + 2) % 3 + 1;
      reg_expect(TX_MAP0 + 12'(4 * partition), map_word(expected, expected), $sformatf("TX_MAP%0d", partition));
      partition_read(c + 1, RX_MAP_H0, half_word);
      checks++;
      if (half_word !== 16'(expected))
        fail($sformatf("partition %0d active RX map of half 0 is %04h, expected %04h", c + 1, half_word, expected));
      partition_read(partition, TX_MAP_H0 + 1, half_word);
      checks++;
      if (half_word !== 16'(expected))
        fail($sformatf("partition %0d active TX map of half 1 is %04h, expected %04h", partition, half_word,
                       expected));
    end

    // The DUT enables exactly the RX lanes that its maps use, and each side the TX spares that its maps select
    rx_maps[0] = MAP_IDENTITY;
    for (int c = 0; c < 3; c++)
      rx_maps[c + 1] = map_from_bad(bad[c][0], bad[c][1]);
    tx_maps[0] = MAP_IDENTITY;
    for (int c = 0; c < 3; c++)
      tx_maps[(c + 2) % 3 + 1] = rx_maps[c + 1];
    for (int p = 0; p < MODULES; p++) begin
      used = '0;
      for (int l = 0; l < DATA_LANES; l++)
        used[logical_to_physical(l, rx_maps[p], rx_maps[p])] = 1'b1;
      for (int k = 0; k < 5; k++)
        partition_expect(p, RX_LANE_ON + k, used[16 * k +: 16], 16'hFFFF, $sformatf("RX_LANE_ON%0d", k));
      partition_expect(p, TX_LANE_ON + 2, {12'hFFF, map_spares(tx_maps[p], tx_maps[p])}, 16'hFFFF, "TX_LANE_ON2");
    end

    // Part load, so that idle flits fall between data flits
    start_traffic(70);
    cycles(600);
    drain(3000);
    expect_counter(CNT_CRC_ERR, 0, "DUT CRC errors");
    expect_equal(far_crc_errors, 0, "far die CRC errors");
  endtask

  // A bad input to the partition register checks of the registers run: +bad_input=partition
  logic [15:0] spoil;

  initial spoil = '0;

  // Each corrupted word is counted once on its lane, and the clean lanes count none. The counts are read before the
  // link comes up, while every lane still carries the pattern.
  task automatic check_error_counts();
    logic [31:0] data;
    logic [31:0] expected;
    for (int lane = 0; lane < PHYS_LANES; lane++) begin
      reg_read(PARTITION_WINDOW + 12'(4 * (RX_ERR_CNT + lane)), data);
      expected = ((lane < 3) ? 32'd0 : 32'd3) ^ ((lane == 0 || lane == 3) ? 32'(spoil) : 32'd0);
      checks++;
      if (data !== expected)
        fail($sformatf("partition 0 RX_ERR_CNT of lane %0d reads %0d during training, expected %0d", lane, data,
                       expected));
    end
  endtask

  // A lane locks at its 256th checked word, which is the marker after the one that started the read schedule.
  // Read the locks of lanes 0 to 31 of partition 0 over the first period: none may be set while the RX lwc can still
  // be short of that marker. The lwc is read once, and from then on it moves by at most 16 words in 17 cycles. The
  // first read may have sampled it up to 17 cycles before it ended.
  int unsigned late_samples;

  initial late_samples = 0;

  task automatic check_lock_start();
    logic [31:0] first;
    logic [31:0] lock;
    int unsigned start;
    int unsigned bound;

    reg_read(PARTITION_WINDOW + 12'(4 * RX_LWC), first);
    start = cycle;
    note($sformatf("partition 0 RX lwc %04h as the checkers start", first[15:0]));
    if (first[7:0] > 8'h40)
      return;
    for (int k = 0; ; k++) begin
      reg_read(PARTITION_WINDOW + 12'(4 * (RX_LOCK + k % 2)), lock);
      bound = first[7:0] + ((cycle - start + 17) * 16 + 16) / 17;
      if (bound > 255)
        break;
      checks++;
      if (lock[15:0] !== 16'h0000)
        fail($sformatf("partition 0 RX_LOCK%0d reads %04h at RX lwc %0d at most after the schedule started", k % 2,
                       lock[15:0], bound));
      if (bound >= 200)
        late_samples++;
    end
  endtask

  // TX lanes of partition 0 switched off by the test, and the words that they must keep
  logic [PHYS_LANES-1:0] gated_lanes;
  logic [8*PHYS_LANES-1:0] gated_words;

  initial gated_lanes = '0;

  always @(negedge clk_core) begin
    for (int lane = 0; lane < PHYS_LANES; lane++) begin
      if (gated_lanes[lane]) begin
        checks++;
        if (phy_tx_valid[lane] !== 1'b0)
          fail($sformatf("phy_tx_valid of the gated TX lane %0d of partition 0 is high", lane));
        if (phy_tx_data[8*lane +: 8] !== gated_words[8*lane +: 8])
          fail($sformatf("phy_tx_data of the gated TX lane %0d of partition 0 changed from %02h to %02h", lane,
                         gated_words[8*lane +: 8], phy_tx_data[8*lane +: 8]));
      end
    end
  end

  // Register access and both mailboxes
  task automatic test_registers();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{3, 3, 3, 3};
    logic [31:0] data;
    logic [15:0] half_word;
    logic error;
    logic [3:0] status;
    logic [31:0] words [4] = '{32'h1234_5678, 32'h9ABC_DEF0, 32'h0F1E_2D3C, 32'hA5A5_5A5A};
    logic [15:0] lane_on [5] = '{16'hFFFF, 16'hFFFF, 16'hFFF0, 16'hFFFF, 16'h000F};
    logic [15:0] lost_lanes [5] = '{16'hFFF0, 16'hFFFF, 16'hFFF0, 16'hFFFF, 16'h000F};
    string map_names [8] = '{"RX_MAP_H0", "RX_MAP_H1", "TX_MAP_H0", "TX_MAP_H1", "RX_PEND_H0", "RX_PEND_H1",
                             "TX_PEND_H0", "TX_PEND_H1"};
    logic [31:0] spare_words [4];
    bit spare_moved [4];
    int unsigned lane_errors;
    int unsigned value;
    int unsigned start;
    bit injected;
    bit lock_checked;
    bit realigned;

    // Lane 23 of partition 2 and lane 58 (half 1, position 9) of partition 3 lie one word beyond the deskew
    // tolerance, so training finds them bad
    if (bad_input == "partition")
      spoil = 16'h0001;
    set_delays(to_far, to_dut, 1'b0);
    channel.set_delay(1, half_lane(2, 0, 23), to_dut[2] + SKEW_LIMIT + 1);
    channel.set_delay(1, half_lane(3, 1, 9), to_dut[3] + SKEW_LIMIT + 1);
    reset_all();

    // Reset values, read before training writes the maps
    reg_expect(ID, 32'hD2D0_0001, "ID");
    reg_expect(CTRL, 32'h0000_0001, "CTRL");
    reg_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    reg_expect(ERR_THRESH, 32'h0, "ERR_THRESH");
    reg_expect(RETRY_TIMERS, 32'h0200_0400, "RETRY_TIMERS");
    reg_expect(RETRY_LIMITS, 32'h0000_8008, "RETRY_LIMITS");
    reg_expect(MB_TX_CTRL, 32'h0, "MB_TX_CTRL");
    reg_expect(MB_RX_STATUS, 32'h0, "MB_RX_STATUS");
    for (int p = 0; p < MODULES; p++) begin
      reg_expect(RX_MAP0 + 12'(4 * p), 32'h3FFF_3FFF, $sformatf("RX_MAP%0d", p));
      reg_expect(TX_MAP0 + 12'(4 * p), 32'h3FFF_3FFF, $sformatf("TX_MAP%0d", p));
    end

    // Read and write, read-only, unlisted, wrong size and misaligned
    reg_write(ERR_THRESH, 32'h0000_005A);
    reg_expect(ERR_THRESH, 32'h0000_005A, "ERR_THRESH after a write");
    reg_write(ERR_THRESH, 32'h0);
    reg_write(ID, 32'h0);
    reg_expect(ID, 32'hD2D0_0001, "ID after a write");
    reg_write(12'h3F0, 32'hFFFF_FFFF);
    reg_expect(12'h3F0, 32'h0, "unlisted address");
    ahb.transfer(1'b0, ID, '0, 3'd1, data, error);
    checks++;
    if (!error)
      fail("a 16-bit read ended with OKAY");
    ahb.transfer(1'b1, ERR_THRESH + 12'd2, 32'h0000_0033, 3'd2, data, error);
    checks++;
    if (!error)
      fail("a misaligned write ended with OKAY");
    reg_expect(ERR_THRESH, 32'h0, "ERR_THRESH after a misaligned write");

    // Read a partition register through the window again and again while the trainer uses the same bus. Once
    // the lanes have been checked, three words of every lane of partition 0 from lane 3 on get pattern errors.
    // Lanes 0 to 2 stay clean, so that the vote of lanes 0 to 4 on the count byte holds. Training finds the late
    // lanes bad and aligns once more, and the errors wait for the second check.
    injected = 1'b0;
    lock_checked = 1'b0;
    realigned = 1'b0;
    data = '0;
    start = cycle;
    ctrl_value[5:4] = 2'd0;
    reg_write(CTRL, ctrl_value);
    while (!(far_link_up === 1'b1 && fab_tx_ready[0] === 1'b1) && cycle - start < 20000 && data[3:0] != 4'd15) begin
      reg_read(PARTITION_WINDOW + 12'(4 * RX_LANE_ON), data);
      checks++;
      if (data !== 32'h0000_FFFF)
        fail($sformatf("partition 0 RX_LANE_ON0 reads %08h during training, expected 0000ffff", data));
      reg_read(STATUS, data);
      if (lock_checked && data[3:0] == 4'd3)
        realigned = 1'b1;
      if (!injected && realigned && data[3:0] >= 4'd5 && data[3:0] != 4'd15) begin
        checks++;
        if (data[3:0] > 4'd7)
          fail($sformatf("TRAIN_STATE %0d: no time left to inject pattern errors", data[3:0]));
        for (int lane = 3; lane < PHYS_LANES; lane++)
          channel.inject_errors(1, lane, 3, 1'b0);
        note($sformatf("pattern errors on lanes 3 to 67 of partition 0 in TRAIN_STATE %0d", data[3:0]));
        injected = 1'b1;
        cycles(40);
        check_error_counts();
      end
      if (!lock_checked && data[3:0] == 4'd4) begin
        check_lock_start();
        lock_checked = 1'b1;
      end
    end
    wait_link_up(20000);
    wait_status_bit(STATUS_LINK_UP, 1'b1, 2000, "LINK_UP");
    checks++;
    if (!realigned)
      fail("training did not align again after it found the late lanes bad");
    else if (!injected)
      fail("training ended before the pattern errors were injected");
    note($sformatf("%0d lock reads late in the first period after the read schedule started", late_samples));
    if (late_samples < ((spoil != 0) ? 1000 : 2))
      fail($sformatf("only %0d lock reads late in the first period after the read schedule started", late_samples));
    for (int k = 0; k < 5; k++) begin
      partition_read(0, RX_LANE_ON + k, half_word);
      checks++;
      if (half_word !== lane_on[k])
        fail($sformatf("partition 0 RX_LANE_ON%0d is %04h, expected %04h", k, half_word, lane_on[k]));
    end

    // TX maps are the identity, so no TX spare is on and none carries a word. A gated spare keeps its last word.
    for (int k = 0; k < 5; k++)
      partition_expect(0, TX_LANE_ON + k, lane_on[k], 16'hFFFF, $sformatf("TX_LANE_ON%0d", k));
    @(negedge clk_core);
    for (int m = 0; m < MODULES; m++)
      spare_words[m] = phy_tx_data[8 * (PHYS_LANES * m + 32) +: 32] ^ ((m == 0) ? 32'(spoil) : 32'd0);
    spare_moved = '{default: 1'b0};
    repeat (34) begin
      @(negedge clk_core);
      for (int m = 0; m < MODULES; m++) begin
        checks++;
        if (phy_tx_valid[PHYS_LANES * m + 32 +: 4] !== 4'b0000)
          fail($sformatf("phy_tx_valid of TX spares 32 to 35 of partition %0d is %b", m,
                         phy_tx_valid[PHYS_LANES * m + 32 +: 4]));
        if (!spare_moved[m] && phy_tx_data[8 * (PHYS_LANES * m + 32) +: 32] !== spare_words[m]) begin
          spare_moved[m] = 1'b1;
          fail($sformatf("phy_tx_data of the gated TX spares 32 to 35 of partition %0d changed from %08h to %08h", m,
                         spare_words[m], phy_tx_data[8 * (PHYS_LANES * m + 32) +: 32]));
        end
      end
    end

    // Partition 0 shows the identity in its active and pending maps, with no switch armed and the read schedule
    // running after a complete marker set
    for (int k = 0; k < 8; k++)
      partition_expect(0, RX_MAP_H0 + k, 16'h3FFF ^ ((k == 2) ? spoil : 16'h0), 16'hFFFF, map_names[k]);
    partition_expect(0, SWITCH_CTRL, 16'h0000 ^ spoil, 16'hFFFF, "SWITCH_CTRL");
    partition_expect(0, PARTITION_STATUS, 16'h0003 ^ spoil, 16'hFFFF, "STATUS");

    // The pending maps take a write each and read it back, then the identity again
    for (int k = 0; k < 4; k++)
      partition_write(0, PENDING_MAP_H0 + k, map_from_bad(k + 5, k + 20));
    for (int k = 0; k < 4; k++)
      partition_expect(0, PENDING_MAP_H0 + k, map_from_bad(k + 5, k + 20) ^ ((k == 0) ? spoil : 16'h0), 16'hFFFF,
                       map_names[k + 4]);
    for (int k = 0; k < 4; k++)
      partition_write(0, PENDING_MAP_H0 + k, MAP_IDENTITY);
    for (int k = 0; k < 8; k++)
      partition_expect(0, RX_MAP_H0 + k, 16'h3FFF ^ ((k == 2) ? spoil : 16'h0), 16'hFFFF,
                       {map_names[k], " after the pending maps were restored"});

    // The late lanes are mapped out and off
    reg_expect(RX_MAP0 + 12'd8, map_word(map_from_bad(23, NO_LANE), MAP_IDENTITY), "RX_MAP2");
    reg_expect(RX_MAP0 + 12'd12, map_word(MAP_IDENTITY, map_from_bad(9, NO_LANE)), "RX_MAP3");
    partition_expect(2, RX_LANE_ON + 1, 16'h0000, 16'h0080, "RX_LANE_ON1 of the late lane 23");
    partition_expect(3, RX_LANE_ON + 3, 16'h0000, 16'h0400, "RX_LANE_ON3 of the late lane 58");

    // Pattern errors counted during training stay until a write clears them
    partition_read(0, RX_ERR_CNT + 3, half_word);
    checks++;
    if (half_word == 16'd0)
      fail("partition 0 RX_ERR_CNT of lane 3 reads 0 after pattern errors in training");
    partition_write(0, RX_ERR_CNT + 3, 16'h0);
    partition_expect(0, RX_ERR_CNT + 3, 16'd0, 16'hFFFF, "RX_ERR_CNT of lane 3 after a write");


    // TX mailbox: four words to the far end
    channel.capture_sideband(MB_DATA);
    channel.capture_sideband(MB_DONE);
    channel.capture_sideband(RESPONSE | MB_DATA);
    channel.capture_sideband(RESPONSE | MB_DONE);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    reg_write(IRQ_ENABLE, 32'h1 << IRQ_MB_TX_DONE);
    for (int k = 0; k < 4; k++)
      reg_write(TX_MAILBOX + 12'(4 * k), words[k]);
    for (int k = 0; k < 4; k++)
      reg_write(TX_MAILBOX + 12'(4 * (128 + k)), ~words[k]);
    for (int k = 0; k < 4; k++) begin
      reg_expect(TX_MAILBOX + 12'(4 * k), words[k], $sformatf("TX mailbox word %0d", k));
      reg_expect(TX_MAILBOX + 12'(4 * (128 + k)), ~words[k], $sformatf("TX mailbox word %0d", 128 + k));
    end
    reg_write(MB_TX_CTRL, 32'h0000_0103);

    // A write while the message is on its way is ignored
    reg_write(TX_MAILBOX, 32'hDEAD_BEEF);
    reg_expect(TX_MAILBOX, words[0], "TX mailbox word 0 written while busy");
    start = cycle;
    while (peer_done == 0 && cycle - start < 4000)
      @(negedge clk_core);
    expect_equal(peer_data, 4, "MB_DATA messages received");
    expect_equal(peer_done, 1, "MB_DONE messages received");
    expect_equal(peer_last, 3, "MB_DONE last index");
    for (int k = 0; k < 4; k++) begin
      checks++;
      if (peer_words[k] !== words[k])
        fail($sformatf("far end received mailbox word %0d as %08h, expected %08h", k, peer_words[k], words[k]));
    end
    wait_irq(IRQ_MB_TX_DONE, 2000, "MB_TX_DONE", data);
    repeat (10) @(negedge clk_fab);
    checks++;
    if (ahb_irq !== 1'b0)
      fail("ahb_irq still high after MB_TX_DONE was cleared");
    wait_status_bit(STATUS_MB_TX_BUSY, 1'b0, 2000, "MB_TX_BUSY");

    // RX mailbox: three words from the far end
    reg_write(IRQ_ENABLE, 32'h1 << IRQ_MB_RX_FULL);
    for (int k = 0; k < 3; k++) begin
      peer_request(MB_DATA, {8'(k), ~words[k]}, status);
      expect_equal(status, 0, $sformatf("answer to MB_DATA %0d", k));
    end
    peer_request(MB_DONE, {8'd2, 32'h0}, status);
    expect_equal(status, 0, "answer to MB_DONE");
    start = cycle;
    while (ahb_irq !== 1'b1 && cycle - start < 200)
      @(negedge clk_core);
    checks++;
    if (ahb_irq !== 1'b1)
      fail("ahb_irq not raised by MB_RX_FULL");
    wait_irq(IRQ_MB_RX_FULL, 2000, "MB_RX_FULL", data);
    reg_expect(MB_RX_STATUS, 32'h0000_0102, "MB_RX_STATUS when full");
    for (int k = 0; k < 3; k++)
      reg_expect(RX_MAILBOX + 12'(4 * k), ~words[k], $sformatf("RX mailbox word %0d", k));

    // While full, a new word is answered BUSY and changes nothing
    peer_request(MB_DATA, {8'd0, 32'h0BAD_0BAD}, status);
    expect_equal(status, 2, "answer to MB_DATA while full");
    reg_expect(RX_MAILBOX, ~words[0], "RX mailbox word 0 after a BUSY answer");
    reg_write(RX_MAILBOX, 32'h0);
    reg_expect(RX_MAILBOX, ~words[0], "RX mailbox word 0 after an AHB write");
    reg_write(MB_RX_STATUS, 32'h0000_0100);
    wait_status_bit(STATUS_MB_RX_FULL, 1'b0, 2000, "MB_RX_FULL");
    peer_request(MB_DATA, {8'd0, 32'h600D_600D}, status);
    expect_equal(status, 0, "answer to MB_DATA after the release");
    reg_expect(RX_MAILBOX, 32'h600D_600D, "RX mailbox word 0 after the release");

    // A clean sideband counts no error
    expect_counter(CNT_SB_CRC, 0, "CNT_SB_CRC");
    expect_counter(CNT_SB_UNEXP, 0, "CNT_SB_UNEXP");

    // Switch off every lane of partition 0 in both directions under traffic. A gated TX lane keeps its word with
    // valid low, and a gated RX lane neither writes nor reads, so it reports no lane error. The enables are then
    // written back and the link is retrained round the lanes that lost their alignment. The late lanes of
    // partitions 2 and 3 are switched off first, because their pattern checks fail in every word.
    note("case: every lane of partition 0 switched off under traffic");
    partition_write(2, RX_LANE_ON + 1, 16'hFF7F);
    partition_write(3, RX_LANE_ON + 3, 16'hFBFF);
    start_traffic(100);
    cycles(300);
    read_counter(CNT_LANE_ERR, lane_errors);
    cycles(100);
    read_counter(CNT_LANE_ERR, value);
    expect_equal(value - lane_errors, 32'(spoil), "DUT CNT_LANE_ERR with the late lanes off");
    lane_errors = value;
    for (int k = 0; k < 5; k++) begin
      partition_write(0, TX_LANE_ON + k, 16'h0000);
      cycles(8);
      gated_words[128*k +: 128] = phy_tx_data[128*k +: 128];
      gated_lanes[16*k +: 16] = '1;
    end
    for (int k = 0; k < 5; k++)
      partition_write(0, RX_LANE_ON + k, 16'h0000);
    cycles(40);
    read_counter(CNT_LANE_ERR, value);
    expect_equal(value - lane_errors, 0, "DUT CNT_LANE_ERR with every RX lane of partition 0 off");
    gated_lanes = '0;
    for (int k = 0; k < 5; k++) begin
      partition_write(0, RX_LANE_ON + k, lane_on[k]);
      partition_write(0, TX_LANE_ON + k, lane_on[k]);
    end
    partition_write(2, RX_LANE_ON + 1, 16'hFFFF);
    partition_write(3, RX_LANE_ON + 3, 16'hFFFF);
    reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
    wait_status_bit(STATUS_LINK_UP, 1'b0, 2000, "LINK_UP");
    wait_link_up(20000);
    cycles(300);
    drain(3000);

    // A loss of three words on lanes 4 to 31 and 36 to 67 of partition 0 underflows their FIFOs. The error holds
    // until a write of 1, and the lanes then run on without another one. The loss is repeated at other phases of
    // the read schedule, because its idle cycle can fall inside the loss. Idle flits carry zero bytes on these
    // lanes, so no flit is touched.
    cycles(200);
    for (int round = 1; round <= 3; round++) begin
      note($sformatf("case: three words lost on 60 lanes of partition 0, round %0d", round));
      for (int lane = 4; lane < PHYS_LANES; lane++)
        if (lane < 32 || lane > 35)
          channel.kill_lane(1, lane, 1'b1);
      cycles(3);
      for (int lane = 4; lane < PHYS_LANES; lane++)
        channel.revive_lane(1, lane);
      cycles(100 + 5 * round);
      for (int k = 0; k < 5; k++)
        partition_expect(0, RX_FIFO_ERR + k, lost_lanes[k], 16'hFFFF, $sformatf("RX_FIFO_ERR%0d after the loss", k));
      for (int k = 0; k < 5; k++)
        partition_write(0, RX_FIFO_ERR + k, lost_lanes[k]);
      cycles(300);
      for (int k = 0; k < 5; k++)
        partition_expect(0, RX_FIFO_ERR + k, 16'h0000, 16'hFFFF,
                         $sformatf("RX_FIFO_ERR%0d 300 cycles after a write of 1", k));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence state after a reset of one die, lane gap phase, lost commit answers, false ACKs and fabric valid
  // mismatch

  localparam int IRQ_FAB_ERR = 7;
  localparam int IRQ_SEQ_LOST = 11;
  localparam int STATUS_SEQ_LOST = 14;
  localparam int STATUS_TX_HOLD = 15;
  localparam logic [11:0] CNT_FAB_ERR = 12'h058;
  localparam logic [11:0] CNT_SEQ_LOST = 12'h06C;
  localparam logic [11:0] CNT_FAB_CANCEL = 12'h070;

  task automatic wait_far_link(input logic value, input int unsigned limit, input string what);
    int unsigned start;
    start = cycle;
    while (far_link_up !== value && cycle - start < limit)
      @(negedge clk_core);
    checks++;
    if (far_link_up !== value)
      fail($sformatf("far die link_up not %b after %0d cycles (%s)", value, limit, what));
  endtask

  // Core reset of the DUT alone while the far die keeps its sequence state, at far E = 40. Then a reset of the
  // far die alone while the DUT keeps its own, at far TX sequence 100. Every flit accepted after the link went
  // down at the end that was not reset must arrive once and in order, and so must every flit accepted after it.
  task automatic test_reset_alone();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{3, 4, 3, 3};
    logic [31:0] seen;
    int unsigned start;
    int unsigned tx_lost_before;
    int unsigned rx_lost_before;
    int unsigned clears_before;
    int unsigned discards_before;
    int unsigned unacked_at_reset;
    logic [7:0] far_expected;
    int unsigned far_unacked;
    logic [31:0] status;
    logic [31:0] raised;
    int unsigned crc_errors;
    int unsigned words_before;

    watchdog_cycles = 90000;
    set_delays(to_far, to_dut, 1'b1);
    reset_all();
    wait_link_up(20000);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    start_traffic(100);

    // DUT alone
    start = cycle;
    while (far.rx_expected != 8'd40 && cycle - start < 2000)
      @(negedge clk_core);
    note($sformatf("case: DUT core reset alone, far die E %0d, TX sequence %0d", far.rx_expected, far.tx_seq));
    tx_lost_before = tx_lost;
    rx_lost_before = rx_lost;
    clears_before = far.count_seq_clears;
    discards_before = far.count_seq_discards;
    #0.2;
    rst_core_n = 1'b0;
    allow_loss_tx(0);
    clear_window();
    dut_tx_seq_known = 1'b0;
    cycles(8);
    #0.29;
    rst_core_n = 1'b1;
    note("DUT core reset released");

    // The far die may lose what it sent before its link went down
    wait_far_link(1'b0, 4000, "after the DUT core reset");
    allow_loss_rx(0);
    far_tx_seq_known = 1'b0;
    wait_link_up(20000);
    cycles(1500);
    drain(5000);
    note($sformatf("DUT reset: %0d flits to the far die and %0d to the fabric lost from before the reset",
                   tx_lost - tx_lost_before, rx_lost - rx_lost_before));
    expect_equal(far.count_seq_clears - clears_before, (bad_input == "counters") ? 2 : 1,
                 "far die sequence clears after the DUT reset");
    note($sformatf("far die discarded %0d unacknowledged flits", far.count_seq_discards - discards_before));
    checks++;
    if (far.count_seq_discards - discards_before < rx_lost - rx_lost_before)
      fail($sformatf("far die discarded %0d flits, but %0d of its flits were lost",
                     far.count_seq_discards - discards_before, rx_lost - rx_lost_before));
    reg_read(IRQ_STATUS, seen);
    checks++;
    if (!seen[IRQ_SEQ_LOST])
      fail($sformatf("IRQ_STATUS.SEQ_LOST not raised by the DUT's own clear (IRQ_STATUS %08h)", seen));
    reg_read(STATUS, status);
    checks++;
    if (status[STATUS_SEQ_LOST])
      fail($sformatf("STATUS.SEQ_LOST still set after the clear (STATUS %08h)", status));
    expect_counter(CNT_SEQ_LOST, 0, "DUT CNT_SEQ_LOST after its own reset");

    // Far die alone
    start_traffic(100);
    start = cycle;
    while (far.tx_seq != 8'd100 && cycle - start < 3000)
      @(negedge clk_core);
    note($sformatf("case: far die reset alone, far die E %0d, TX sequence %0d", far.rx_expected, far.tx_seq));
    tx_lost_before = tx_lost;
    rx_lost_before = rx_lost;
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    reg_write(CNT_SEQ_LOST, 32'h0);
    read_counter(CNT_CRC_ERR, crc_errors);
    #0.2;

    // Take a flit that the far die delivered at the last rising edge and the sink has not sampled yet. The far die
    // acknowledges it in the word of that edge, and its reset masks snk_valid at once, so the flit would count as lost.
    if (snk_valid === 1'b1 && tx_queue_expected.size() != 0 &&
        flit_payload(tx_queue_expected[0]) === flit_payload(snk_flit)) begin
      checks++;
      far_received++;
      note($sformatf("far die reset before the sink sampled flit %08h", snk_flit[63:32]));
      take_delivery(tx_queue_expected, tx_may_lose, tx_lost, flit_payload(snk_flit), "far die received");
      tx_accept_cycle.delete(snk_flit[63:32]);
    end
    far_expected = far.rx_expected;
    far_rst_n = 1'b0;
    allow_loss_rx(0);
    far_tx_seq_known = 1'b0;
    cycles(6);
    far_rst_n = 1'b1;
    note("far die reset released");

    // The DUT may lose what it accepted before its link went down
    wait_irq(IRQ_LINK_DOWN, 4000, "LINK_DOWN after the far die reset", seen);
    raised = seen;
    allow_loss_tx(0);
    unacked_at_reset = tx_sequence_accepted - tx_sequence_acked;
    far_unacked = 8'(far_expected - 8'd1 - last_ack_seen);
    clear_window();
    dut_tx_seq_known = 1'b0;
    wait_link_up(20000);
    cycles(1500);
    drain(5000);
    note($sformatf("far die reset: %0d flits to the far die and %0d to the fabric lost from before the reset",
                   tx_lost - tx_lost_before, rx_lost - rx_lost_before));
    reg_read(IRQ_STATUS, seen);
    raised |= seen;
    checks++;
    if (!raised[IRQ_SEQ_LOST])
      fail($sformatf("IRQ_STATUS.SEQ_LOST not raised by the clear after the far die reset (IRQ_STATUS %08h)", raised));
    expect_counter(CNT_SEQ_LOST, unacked_at_reset + ((bad_input == "counters") ? 1 : 0),
                   "DUT CNT_SEQ_LOST, its flits unacknowledged at the far die reset");
    checks++;
    if (unacked_at_reset < tx_lost - tx_lost_before)
      fail($sformatf("%0d DUT flits were lost, more than the %0d unacknowledged", tx_lost - tx_lost_before,
                     unacked_at_reset));

    // Count the unacknowledged flits that the far die had received before its reset. The DUT discards every
    // unacknowledged flit, so exactly the others are lost.
    expect_equal(tx_lost - tx_lost_before, unacked_at_reset - far_unacked + ((bad_input == "counters") ? 1 : 0),
                 $sformatf("DUT flits lost, of %0d unacknowledged with %0d of them received by the far die",
                           unacked_at_reset, far_unacked));

    // The words of the far die in reset fail their CRC until the DUT's link goes down
    read_counter(CNT_CRC_ERR, status);
    note($sformatf("%0d DUT CRC errors while the far die was reset", status[15:0] - crc_errors));

    // DUT alone again, in the cycle of the first word of a sideband answer. The gate on phy_sb_tx_valid must keep
    // the whole answer off the PHY.
    note("case: DUT core reset in the first word of a sideband answer");
    channel.inject_sideband(sideband_message(MB_DATA, 4'd1, 4'd0, {8'd0, 32'h5AFE_0001}));
    start = cycle;
    while (phy_sb_tx_valid !== 1'b1 && cycle - start < 200)
      @(negedge clk_core);
    checks++;
    if (phy_sb_tx_valid !== 1'b1)
      fail("no sideband answer from the DUT within 200 cycles to time the core reset on");
    words_before = channel.sideband_words[0];
    #0.2;
    rst_core_n = 1'b0;
    allow_loss_tx(0);
    clear_window();
    dut_tx_seq_known = 1'b0;
    cycles(8);
    expect_equal(channel.sideband_words[0] - words_before, 0, "words of the answer that left the DUT");
    #0.29;
    rst_core_n = 1'b1;
    wait_far_link(1'b0, 4000, "after the DUT core reset in a sideband answer");
    allow_loss_rx(0);
    far_tx_seq_known = 1'b0;
    wait_link_up(20000);
    drain(5000);
  endtask

  // Words arrive at 1 GHz in the 1.0625 GHz core domain, so each lane's empty cycle can follow any word. Give each
  // partition a delay and a gap point, and make every fifth lane of partitions 0 and 2 a word early with a gap
  // point of its own where those partitions are the latest.
  task automatic gap_training(input int unsigned to_dut [4], input int unsigned gaps [4], input string name);
    int unsigned lane;
    int unsigned latest;
    note($sformatf("case: %s", name));
    latest = 0;
    for (int m = 0; m < MODULES; m++)
      if (to_dut[m] > latest)
        latest = to_dut[m];
    for (int m = 0; m < MODULES; m++)
      for (int p = 0; p < PHYS_LANES; p++) begin
        lane = PHYS_LANES * m + p;
        channel.set_delay(1, lane, to_dut[m]);
        channel.set_gap_point(1, lane, gaps[m]);
        if (m % 2 == 0 && p % 5 == 4 && to_dut[m] == latest) begin
          channel.set_delay(1, lane, to_dut[m] - 1);
          channel.set_gap_point(1, lane, (gaps[m] + 7) % 16);
        end
      end
  endtask

  // Print every RX lane with pattern errors
  task automatic report_pattern_errors();
    logic [15:0] count;
    for (int p = 0; p < MODULES; p++)
      for (int lane = 0; lane < PHYS_LANES; lane++) begin
        partition_read(p, RX_ERR_CNT + lane, count);
        if (count != 0)
          note($sformatf("partition %0d lane %0d: RX_ERR_CNT %0d", p, lane, count));
      end
  endtask

  task automatic gap_check(input string name);
    int unsigned lane_errors;
    int unsigned latency_before;
    rx_latency_max = 0;
    start_traffic(100);
    cycles(1500);
    drain(3000);
    for (int p = 0; p < MODULES; p++) begin
      reg_expect(RX_MAP0 + 12'(4 * p), 32'h3FFF_3FFF, $sformatf("RX_MAP%0d after %s", p, name));
      for (int k = 0; k < 5; k++)
        partition_expect(p, RX_FIFO_ERR + k, 16'h0, 16'hFFFF, $sformatf("RX_FIFO_ERR%0d after %s", k, name));
    end
    expect_counter(CNT_CRC_ERR, 0, {name, ": DUT CRC errors"});
    read_counter(CNT_LANE_ERR, lane_errors);
    expect_equal(lane_errors, 0, {name, ": DUT CNT_LANE_ERR"});
    if (lane_errors != 0)
      report_pattern_errors();
    check_rx_lwc();
    checks++;
    note($sformatf("%s: RX latency %0d to %0d cycles over %0d flits", name, rx_latency_min, rx_latency_max,
                   rx_latency_samples));
    if (rx_latency_max > ((bad_input == "figures") ? 5 : 6) || rx_latency_samples == 0)
      fail($sformatf("%s: RX latency %0d cycles from the last lane, above the limit of 6", name, rx_latency_max));
  endtask

  // Partition 0 has its gap after word 8 and partition 1 after word 0 at the same delay, so both markers land in
  // one cycle and partition 1 lags by most of a word. Partition 2 keeps its gap after word 15 and partition 3 is a
  // word early. Training must find no bad lane, and traffic must pass without FIFO or CRC errors at an RX latency
  // of at most 6 cycles from the last lane. A retraining with other gaps follows.
  task automatic test_gap_phase();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{3, 3, 3, 2};
    int unsigned gaps [4] = '{8, 0, 15, 5};
    int unsigned to_dut_second [4] = '{2, 3, 3, 3};
    int unsigned gaps_second [4] = '{0, 11, 6, 14};

    set_delays(to_far, to_dut, 1'b0);
    gap_training(to_dut, gaps, "gaps after words 8, 0, 15 and 5");
    reset_all();
    wait_link_up(20000);
    if (far_link_up !== 1'b1)
      return;
    gap_check("the first training");

    // Retrain with other gaps: the latest partitions have theirs after words 11 and 6
    gap_training(to_dut_second, gaps_second, "gaps after words 0, 11, 6 and 14, partition 0 a word early");
    reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
    wait_status_bit(STATUS_LINK_UP, 1'b0, 2000, "LINK_UP");
    wait_link_up(20000);
    if (far_link_up !== 1'b1)
      return;
    reg_write(CNT_CRC_ERR, 32'h0);
    reg_write(CNT_LANE_ERR, 32'h0);
    gap_check("the retraining");
  endtask

  // Read a sample of RX lanes in every partition after the far die flipped its last pattern word. A lane that
  // carries it counts exactly one pattern error, and positions 1 to 4 and the spares that are off count none. A
  // check that ends a word early counts none, and one that ends a word late counts a flit word too.
  task automatic edge_check(input string name, input bit far_after);
    int unsigned positions [10] = '{0, 1, 4, 5, 17, 31, 33, 36, 50, 67};
    int unsigned expected;
    int unsigned lane_errors;
    logic [15:0] count;
    logic [15:0] lanes_on;
    wait_status_bit(STATUS_RX_FLIT_ON, 1'b1, 2000, "RX_FLIT_ON");
    for (int m = 0; m < MODULES; m++)
      foreach (positions[k]) begin
        partition_read(m, RX_LANE_ON + positions[k] / 16, lanes_on);
        expected = (lanes_on[positions[k] % 16] && !(positions[k] >= 1 && positions[k] <= 4)) ? 1 : 0;
        partition_read(m, RX_ERR_CNT + positions[k], count);
        expect_equal(count, expected, $sformatf("%s: partition %0d lane %0d RX_ERR_CNT", name, m, positions[k]));
      end

    // The flipped word is counted as one cycle of lane errors only if the block's own link was already up
    read_counter(CNT_LANE_ERR, lane_errors);
    expect_equal(lane_errors, far_after ? 1 : 0, {name, ": DUT CNT_LANE_ERR"});
  endtask

  // The RX pattern check must end exactly at the far die's first flit word, whichever die's first flit word comes
  // first. The far die flips its last pattern word in two trainings. In the first, with the delays and gaps of
  // gap_phase, its first flit word reaches the block before the block's own leaves. The retraining adds about 37
  // cycles to the far die's words, which puts them after the block's own.
  task automatic test_flit_edge();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{3, 3, 3, 2};
    int unsigned gaps [4] = '{8, 0, 15, 5};
    int unsigned to_far_second [4] = '{13, 14, 13, 13};
    int unsigned to_dut_second [4] = '{40, 41, 40, 42};

    corrupt_last_pattern = 1'b1;
    set_delays(to_far, to_dut, 1'b0);
    gap_training(to_dut, gaps, "gaps after words 8, 0, 15 and 5");
    reset_all();
    wait_link_up(20000);
    if (far_link_up !== 1'b1)
      return;
    edge_check("the first training", 1'b0);

    note("case: long delays of the replay run, gaps after word 15");
    for (int lane = 0; lane < LINK_LANES; lane++)
      channel.set_gap_point(1, lane, 15);
    set_delays(to_far_second, to_dut_second, 1'b1);
    reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
    wait_status_bit(STATUS_LINK_UP, 1'b0, 2000, "LINK_UP");

    // Clear the errors of the delay change, which came while the link was up
    reg_write(CNT_LANE_ERR, 32'h0);
    wait_link_up(20000);
    if (far_link_up !== 1'b1)
      return;
    edge_check("the retraining", 1'b1);
  endtask

  // Drop the answer to the last MAP_REQ of a commit attempt (partition 3, half 1) in one direction, and then the
  // first MAP_REQ of the next attempt in the other, so that the responder's TX switches alone at W
  localparam logic [31:0] HALF_MASK = 32'hFF00_B100;

  task automatic lose_commit_messages(input int answer_direction);
    int unsigned dropped;
    dropped = channel.sideband_dropped[answer_direction];
    channel.drop_sideband(answer_direction, 1, HALF_MASK, {RESPONSE | SB_MAP_REQ, 24'h00_B100});
    fork
      begin
        while (channel.sideband_dropped[answer_direction] == dropped)
          @(negedge clk_core);
        note("answer to the last MAP_REQ lost");
        channel.drop_sideband(1 - answer_direction, 1, HALF_MASK, {SB_MAP_REQ, 24'h00_8000});
        dropped = channel.sideband_dropped[1 - answer_direction];
        while (channel.sideband_dropped[1 - answer_direction] == dropped)
          @(negedge clk_core);
        note("first MAP_REQ of the next attempt lost");
      end
    join_none
  endtask

  // A commit under traffic whose last answer is lost and whose next attempt's first MAP_REQ is lost too, first with
  // the DUT committing its RX maps and the far die answering, then with the far die repairing a lane and the DUT
  // answering. No flit may be lost or delivered corrupted, and the transmitter that switched alone must send only
  // idle flits until COMMIT_DONE.
  task automatic test_commit_hold();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{3, 3, 4, 3};
    logic [31:0] maps [4];
    logic [31:0] tx_map;
    int unsigned crc_before;
    int unsigned far_crc_before;
    int unsigned commits_before;
    int unsigned start;
    int unsigned value;

    watchdog_cycles = 80000;
    set_delays(to_far, to_dut, 1'b1);
    reset_all();
    wait_link_up(20000);
    start_traffic(100);
    cycles(300);

    // DUT commits, far die answers
    note("case: DUT commits its RX maps, far die loses the last answer and the next first MAP_REQ");
    read_counter(CNT_CRC_ERR, crc_before);
    lose_commit_messages(1);
    maps[0] = 32'h3FFF_3FFF;
    maps[1] = 32'h3FFF_3FFF;
    maps[2] = map_word(map_from_bad(10, NO_LANE), MAP_IDENTITY);
    maps[3] = 32'h3FFF_3FFF;
    commit_maps(maps, 12000);
    cycles(500);
    drain(6000);
    read_counter(CNT_CRC_ERR, value);
    note($sformatf("DUT commit: %0d DUT CRC errors, %0d far die commit deadlines, %0d far die holds, %0d data flits in them",
                   value - crc_before, far.count_commit_deadlines, far_holds, far_hold_data));
    expect_equal(channel.sideband_dropped[1], 1, "answers to the DUT lost");
    expect_equal(channel.sideband_dropped[0], 1, "MAP_REQs to the far die lost");
    checks++;
    if (far_holds == 0)
      fail("the far die's TX never switched alone under traffic");

    // Far die repairs its RX lane 10 of partition 2, half 0, and the DUT answers
    note("case: far die repairs a lane, DUT loses the last answer and the next first MAP_REQ");
    far_crc_before = far_crc_errors;
    commits_before = far.count_commits;
    start_traffic(100);
    cycles(300);
    lose_commit_messages(0);
    bad_rx_lane = 9'(half_lane(2, 0, 10));
    bad_rx_lane_valid = 1'b1;
    start = cycle;
    while (far.count_commits == commits_before && cycle - start < 12000)
      @(negedge clk_core);
    checks++;
    if (far.count_commits == commits_before)
      fail("the far die's repair commit did not finish");
    reg_expect(TX_MAP0 + 12'd8, map_word(map_from_bad(10, NO_LANE), MAP_IDENTITY), "TX_MAP2 after the far die's repair");
    cycles(500);
    drain(6000);
    note($sformatf("far die repair: %0d far die CRC errors, %0d far die commit deadlines, %0d DUT holds, %0d data flits in them",
                   far_crc_errors - far_crc_before, far.count_commit_deadlines, dut_holds, dut_hold_data));
    expect_equal(channel.sideband_dropped[0], 2, "answers to the far die lost");
    expect_equal(channel.sideband_dropped[1], 2, "MAP_REQs to the DUT lost");
    checks++;
    if (dut_holds == 0)
      fail("the DUT's TX never switched alone under traffic");
  endtask

  // Random bits on header bits 31:12 of every word to the DUT for 1,000 words, while DUT flits to the far die are
  // corrupted now and then, so that the DUT holds flits that the far die has not received. A garbled header passes
  // the CRC-8 once in 256. A false ACK that it carries must never free a flit.
  task automatic test_ack_garble();
    int unsigned to_far [4] = '{10, 10, 11, 10};
    int unsigned to_dut [4] = '{10, 11, 10, 10};
    int unsigned far_crc_before;

    set_delays(to_far, to_dut, 1'b1);
    reset_all();
    wait_link_up(20000);
    start_traffic(100);
    cycles(300);

    note("case: header bits 31:12 to the DUT garbled for 1,000 words");
    far_crc_before = far_crc_errors;
    channel.garble_lane(1, 1, 8'hF0);
    channel.garble_lane(1, 2, 8'hFF);
    channel.garble_lane(1, 3, 8'hFF);
    channel.garble_words(1, 1000, 100);
    while (channel.garble_remaining[1] != 0) begin
      channel.inject_errors(0, 12, 1, 1'b1);
      cycles(150);
    end
    note($sformatf("%0d words garbled, %0d far die CRC errors", channel.garbled[1], far_crc_errors - far_crc_before));
    cycles(1000);
    drain(8000);
    expect_equal(window_excess, 0, "flits accepted beyond the window of the far die's real ACKs");
  endtask

  // One flit with fab_tx_valid 1,1,1,0 of slices 0 to 3 while ready is high: the error is counted, the link
  // retrains, and a bit error then needs a replay. Every flit accepted before the mismatch or after the retrain
  // arrives exactly once, and no part of the mismatched flit arrives.
  task automatic test_fab_mismatch();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{3, 3, 3, 3};
    logic [31:0] seen;
    logic [31:0] first_after;
    int unsigned replays_before;
    int unsigned accepted_before;
    int unsigned accepted_after;

    set_delays(to_far, to_dut, 1'b1);
    reset_all();
    wait_link_up(20000);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    reg_write(IRQ_ENABLE, 32'h1 << IRQ_FAB_ERR);
    start_traffic(100);
    cycles(300);

    note("case: fab_tx_valid 0111 for one flit");
    @(negedge clk_core);
    mismatch_request = 1'b1;
    while (mismatch_request || mismatch_now)
      @(negedge clk_core);
    accepted_before = tx_accepted;
    first_after = mismatch_tag + 1;
    wait_irq(IRQ_FAB_ERR, 2000, "FAB_ERR", seen);
    checks++;
    if (!seen[IRQ_LINK_DOWN])
      wait_irq(IRQ_LINK_DOWN, 2000, "LINK_DOWN", seen);
    accepted_after = tx_accepted - accepted_before;
    mismatch_open = 1'b0;
    allow_loss_tx(first_after);

    // The cancelled flits take no sequence number, so they leave the window
    tx_sequence_accepted -= accepted_after;
    expect_counter(CNT_FAB_ERR, 1, "CNT_FAB_ERR");
    wait_link_up(20000);
    cycles(300);

    note("case: one flit to the far die corrupted after the retrain");
    replays_before = dut_replays_seen;
    channel.inject_errors(0, 12, 1, 1'b1);
    cycles(1000);
    drain(6000);
    expect_equal(dut_replays_seen - replays_before, 1, "DUT replays after the error");
    expect_equal(tx_spared, 0, "flits accepted after the mismatch that still arrived");
    expect_counter(CNT_FAB_CANCEL, 1 + accepted_after + ((bad_input == "counters") ? 1 : 0),
                   "CNT_FAB_CANCEL, the mismatched flit and those after it");
    reg_read(IRQ_STATUS, seen);
    checks++;
    if (seen[IRQ_FAB_ERR])
      fail($sformatf("a second fabric error was raised (IRQ_STATUS %08h)", seen));
  endtask

  // Wait for the hold of a commit whose COMMIT_DONEs are lost to end in HOLD_TIMEOUT and a retrain
  task automatic wait_hold_timeout(input string who);
    logic [31:0] seen;
    int unsigned start;
    start = cycle;
    do begin
      reg_read(IRQ_STATUS, seen);
      if (!seen[IRQ_LINK_DOWN])
        cycles(256);
    end while (!seen[IRQ_LINK_DOWN] && cycle - start < HOLD_TIMEOUT + 8000);
    reg_write(IRQ_STATUS, seen);
    checks++;
    if (!seen[IRQ_LINK_DOWN])
      fail($sformatf("%s: link still up %0d cycles after the commit started", who, cycle - start));
    else
      note($sformatf("%s: link down %0d cycles after the commit started", who, cycle - start));
  endtask

  // The DUT commits under traffic and every COMMIT_DONE to the far die is lost, so the far die's hold ends in
  // HOLD_TIMEOUT and a retrain. The DUT's own hold timeout is that of test_hold_wrong_w, whose training this takes.
  task automatic test_hold_timeout();
    logic [31:0] maps [4];
    int unsigned timeouts_before;

    watchdog_cycles = 80000;
    if (far_link_up !== 1'b1)
      return;

    // DUT commits, every COMMIT_DONE to the far die lost
    note("case: DUT commits its RX maps and every COMMIT_DONE to the far die is lost");
    start_traffic(100);
    cycles(300);
    timeouts_before = far.count_hold_timeouts;
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    channel.drop_sideband(0, 16, 32'hFF00_0000, {SB_COMMIT_DONE, 24'h0});
    maps[0] = 32'h3FFF_3FFF;
    maps[1] = map_word(MAP_IDENTITY, map_from_bad(20, NO_LANE));
    maps[2] = 32'h3FFF_3FFF;
    maps[3] = 32'h3FFF_3FFF;
    for (int p = 0; p < MODULES; p++)
      reg_write(RX_MAP0 + 12'(4 * p), maps[p]);
    reg_write(CTRL, ctrl_value | CTRL_COMMIT);
    wait_hold_timeout("far die");
    channel.drop_sideband(0, 0, 32'hFF00_0000, {SB_COMMIT_DONE, 24'h0});
    expect_equal(far.count_hold_timeouts - timeouts_before, 1, "far die hold timeouts");
    wait_link_up(20000);
    cycles(300);
    drain(5000);
    note($sformatf("%0d far die holds with %0d data flits, %0d DUT holds with %0d data flits", far_holds,
                   far_hold_data, dut_holds, dut_hold_data));
    checks++;
    if (far_holds == 0 || dut_holds == 0)
      fail("a transmitter never switched under traffic");
  endtask

  // The far die repairs a lane under traffic and sends COMMIT_DONE with wrong words (W xor 1, W + 256) before the
  // one with W. In the second case its last answer and the next first MAP_REQ are lost, so the DUT switches alone
  // at the first attempt's W and again at a later one, and the W of every failed attempt is sent as a wrong word
  // too. Only the COMMIT_DONE with the latest switch word may end the DUT's hold.
  task automatic stale_w_case(input int unsigned lane, input bit split);
    int unsigned holds_before;
    int unsigned data_before;
    int unsigned seen_before;
    int unsigned sent_before;
    int unsigned answered_before;
    int unsigned held_reads;
    int unsigned clear_reads;
    int unsigned start;
    logic [15:0] awaited;
    logic [31:0] status;
    logic [31:0] seen;

    start_traffic(100);
    cycles(300);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    holds_before = dut_holds;
    data_before = dut_hold_data;
    seen_before = dut_stale_done;
    sent_before = far.count_stale_done_sent;
    answered_before = far.count_stale_done_answered;

    // Report the lane bad at the far die
    if (split)
      lose_commit_messages(0);
    stale_commit_done = 1'b1;
    bad_rx_lane = 9'(lane);
    bad_rx_lane_valid = 1'b1;

    // Wait for the first wrong word to reach the DUT during its hold
    start = cycle;
    while (dut_stale_done == seen_before && far_link_up === 1'b1 && cycle - start < 20000)
      @(negedge clk_core);
    checks++;
    if (dut_stale_done == seen_before) begin
      fail("no COMMIT_DONE with a wrong W reached the DUT during its hold");
      stale_commit_done = 1'b0;
      bad_rx_lane_valid = 1'b0;
      return;
    end

    // Read STATUS.TX_HOLD until the COMMIT_DONE with W arrives. A read that ends after that arrival is not judged.
    held_reads = 0;
    clear_reads = 0;
    while (dut_hold && far_link_up === 1'b1 && cycle - start < 20000) begin
      reg_read(STATUS, status);
      if (dut_hold) begin
        held_reads++;
        if (!status[STATUS_TX_HOLD])
          clear_reads++;
      end
    end
    awaited = dut_hold_word;
    note($sformatf("%0d COMMIT_DONEs with a wrong W reached the DUT, %0d STATUS reads during the hold, %0d of them with TX_HOLD clear",
                   dut_stale_done - seen_before, held_reads, clear_reads));
    checks++;
    if (clear_reads != 0 || held_reads == 0)
      fail($sformatf("STATUS.TX_HOLD clear in %0d of %0d reads after a COMMIT_DONE with a wrong W", clear_reads,
                     held_reads));
    expect_equal(dut_hold_data - data_before, 0, "DUT data flits during the hold");

    // Check that the COMMIT_DONE with W ends the hold
    checks++;
    if (dut_hold || far_link_up !== 1'b1) begin
      fail($sformatf("no COMMIT_DONE with W %0d reached the DUT while the link was up", awaited));
    end else begin
      start = cycle;
      do begin
        reg_read(STATUS, status);
      end while (status[STATUS_TX_HOLD] && cycle - start < 1000);
      checks++;
      if (status[STATUS_TX_HOLD])
        fail($sformatf("STATUS.TX_HOLD still set %0d cycles after the COMMIT_DONE with W %0d", cycle - start, awaited));
      else
        note($sformatf("STATUS.TX_HOLD clear within %0d cycles of the COMMIT_DONE with W %0d", cycle - start, awaited));
    end
    stale_commit_done = 1'b0;
    bad_rx_lane_valid = 1'b0;

    // Drain and check that the hold ended without a retrain
    cycles(500);
    drain(6000);
    reg_read(IRQ_STATUS, seen);
    checks++;
    if (seen[IRQ_LINK_DOWN])
      fail($sformatf("the link went down during the case (IRQ_STATUS %08h)", seen));
    expect_equal(dut_holds - holds_before, 1, "DUT holds");
    expect_equal(dut_stale_done - seen_before, far.count_stale_done_sent - sent_before,
                 "COMMIT_DONEs with a wrong W that reached the DUT during its hold");
    expect_equal(far.count_stale_done_answered - answered_before, far.count_stale_done_sent - sent_before,
                 "COMMIT_DONEs with a wrong W answered DONE");
    if (split) begin
      checks++;
      if (!dut_first_word_sent || dut_hold_first_word == awaited)
        fail($sformatf("no COMMIT_DONE with the W %0d of the DUT's first switch reached it during the hold",
                       dut_hold_first_word));
      else
        note($sformatf("the DUT switched at W %0d and %0d, and kept its hold on a COMMIT_DONE with the first",
                       dut_hold_first_word, awaited));
    end
  endtask

  task automatic test_commit_stale_w();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{3, 4, 3, 3};

    watchdog_cycles = 60000;
    set_delays(to_far, to_dut, 1'b1);
    reset_all();
    wait_link_up(20000);

    note("case: far die repairs a lane and sends COMMIT_DONE with W xor 1 and W + 256 before W");
    stale_w_case(half_lane(1, 0, 12), 1'b0);
    cycles(100);

    note("case: far die repairs a lane after a split switch and also sends the W of every failed attempt before W");
    stale_w_case(half_lane(3, 1, 7), 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Hold length, COMMIT_DONE words, fabric error events and the skew limit

  // Time a hold at the DUT's TX pins. The trainer raises tx_hold two cycles before the word W is at the pins, and
  // the restart that ends the hold lowers ACK valid from the header at the pins three cycles after the last cycle
  // of tx_hold. A hold of N cycles therefore ends with the first header without ACK valid N cycles after W, or
  // one cycle later when that cycle is the gap. The pin cycle of W is the far die's read cycle of W less its
  // latency, which is measured on data flits.
  bit hold_probe;
  bit probe_armed;
  logic [15:0] probe_arm_word;
  int unsigned probe_far_words;
  int unsigned probe_latency;
  int unsigned probe_w_cycle;
  int unsigned probe_set_cycle;
  int unsigned probe_clear_cycle;
  int unsigned pin_data_cycle [256];
  bit pin_word_at [int unsigned];

  initial begin
    hold_probe = 1'b0;
    probe_armed = 1'b0;
    probe_arm_word = '0;
    probe_far_words = 0;
    probe_latency = 0;
    probe_w_cycle = 0;
    probe_set_cycle = 0;
    probe_clear_cycle = 0;
    foreach (pin_data_cycle[k])
      pin_data_cycle[k] = 0;
  end

  // Record data words and ACK valid at the DUT's pins
  always @(negedge clk_core) begin
    logic [31:0] header;
    header = phy_tx_data[31:0];
    if (probe_w_cycle != 0 && cycle + 4 >= probe_w_cycle + HOLD_TIMEOUT && cycle <= probe_w_cycle + HOLD_TIMEOUT + 4)
      pin_word_at[cycle] = phy_tx_valid[0] === 1'b1;
    if (hold_probe && phy_tx_valid[0] === 1'b1 && header_usable(header)) begin
      if (header[1:0] == FLIT_DATA)
        pin_data_cycle[header[9:2]] = cycle;
      if (probe_w_cycle != 0 && probe_clear_cycle == 0) begin
        if (header[20])
          probe_set_cycle = cycle;
        else
          probe_clear_cycle = cycle;
      end
    end
  end

  // Find W at the far die's receiver
  always @(negedge clk_core) begin
    logic [31:0] header;
    if (hold_probe && dut_tx_armed && !probe_armed) begin
      probe_armed = 1'b1;
      probe_arm_word = dut_tx_arm_word;
    end
    if (far.rx_flit_words != probe_far_words) begin
      probe_far_words = far.rx_flit_words;
      header = far.rx_raw_header;
      if (hold_probe && header_usable(header) && header[1:0] == FLIT_DATA && pin_data_cycle[header[9:2]] != 0)
        probe_latency = cycle - pin_data_cycle[header[9:2]];
      if (probe_armed && probe_w_cycle == 0 && far.rx_flit_lwc == probe_arm_word && probe_latency != 0)
        probe_w_cycle = cycle - probe_latency;
    end
  end

  // The far die repairs a lane under traffic and sends only COMMIT_DONEs with a wrong W (W xor 1 and W + 256,
  // again every 512 cycles), never the one with W. The DUT must keep its hold for exactly HOLD_TIMEOUT cycles,
  // from the first cycle of tx_hold to the last, and retrain on the edge that ends the last, so that link_up is
  // low in the cycle after it. No flit may be lost.
  task automatic test_hold_wrong_w();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{3, 3, 4, 3};
    logic [31:0] status;
    logic [31:0] seen;
    int unsigned start;
    int unsigned stale_before;
    int unsigned done_before;
    int unsigned length;
    int unsigned expected;
    bit held_seen;
    bit gap;
    string gap_text;

    watchdog_cycles = 60000;
    set_delays(to_far, to_dut, 1'b1);
    reset_all();
    wait_link_up(20000);
    if (far_link_up !== 1'b1)
      return;
    start_traffic(100);
    cycles(300);

    note("case: far die repairs a lane and sends only COMMIT_DONEs with a wrong W");
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    stale_before = dut_stale_done;
    done_before = far.count_commit_done_sent;
    hold_probe = 1'b1;
    far.stale_only = 1'b1;
    stale_commit_done = 1'b1;
    bad_rx_lane = 9'(half_lane(1, 1, 9));
    bad_rx_lane_valid = 1'b1;

    // Read STATUS.TX_HOLD now and then until the link goes down
    start = cycle;
    held_seen = 1'b0;
    do begin
      reg_read(STATUS, status);
      if (status[STATUS_TX_HOLD])
        held_seen = 1'b1;
      reg_read(IRQ_STATUS, seen);
      if (!seen[IRQ_LINK_DOWN])
        cycles(200);
    end while (!seen[IRQ_LINK_DOWN] && cycle - start < HOLD_TIMEOUT + 12000);
    checks++;
    if (!seen[IRQ_LINK_DOWN])
      fail($sformatf("DUT: link still up %0d cycles after the commit started", cycle - start));
    else
      note($sformatf("DUT: link down %0d cycles after the commit started", cycle - start));
    far.stale_only = 1'b0;
    stale_commit_done = 1'b0;
    bad_rx_lane_valid = 1'b0;
    hold_probe = 1'b0;

    checks++;
    if (probe_w_cycle == 0 || probe_clear_cycle == 0) begin
      fail($sformatf("hold not timed: W at the pins in cycle %0d, first header without ACK valid in cycle %0d",
                     probe_w_cycle, probe_clear_cycle));
      return;
    end

    // The first header without ACK valid must be the first word at or after W + N, and the last with it before
    expected = HOLD_TIMEOUT - ((bad_input == "hold_count") ? 1 : 0);
    gap = !(pin_word_at.exists(probe_w_cycle + expected) && pin_word_at[probe_w_cycle + expected]);
    length = probe_clear_cycle - probe_w_cycle;
    note($sformatf("W %0d at the pins in cycle %0d, last header with ACK valid in cycle %0d, first without in cycle %0d",
                   probe_arm_word, probe_w_cycle, probe_set_cycle, probe_clear_cycle));
    $display("FIGURE hold_cycles %0d", length - (gap ? 1 : 0));
    gap_text = "";
    if (gap)
      gap_text = " and the gap";
    checks++;
    if (probe_clear_cycle != probe_w_cycle + expected + (gap ? 1 : 0) || probe_set_cycle >= probe_w_cycle + expected)
      fail($sformatf("hold of %0d cycles from W at the pins to the first header without ACK valid, expected %0d%s",
                     length, expected, gap_text));
    else
      note($sformatf("hold of %0d cycles as expected%s", expected, gap_text));
    checks++;
    if (!held_seen)
      fail("STATUS.TX_HOLD never seen set during the hold");
    checks++;
    if (dut_stale_done - stale_before < 8)
      fail($sformatf("only %0d COMMIT_DONEs with a wrong W reached the DUT during its hold",
                     dut_stale_done - stale_before));
    else
      note($sformatf("%0d COMMIT_DONEs with a wrong W reached the DUT during its hold",
                     dut_stale_done - stale_before));
    expect_equal(far.count_commit_done_sent - done_before, 0, "COMMIT_DONEs with W sent by the far die");
    reg_read(IRQ_STATUS, seen);
    checks++;
    if (!seen[IRQ_LINK_DOWN])
      fail($sformatf("IRQ_STATUS.LINK_DOWN not set after the hold (IRQ_STATUS %08h)", seen));

    // Let the link come back and check that no flit was lost
    wait_link_up(20000);
    cycles(300);
    drain(6000);
  endtask

  // The far die repairs a lane under traffic and, before the COMMIT_DONE with W, sends COMMIT_DONEs with W xor
  // each single bit, W - 1,024 (the nearest W of an earlier commit) and W - 65,535 (one word short of a wrap).
  // Each must leave the hold on, so every bit of the 16-bit W is compared. +bad_input=stale_w puts W itself first.
  task automatic commit_w_reach_case();
    continue_phase("commit_w_reach");
    if (far_link_up !== 1'b1)
      return;
    cycles(100);

    note("case: far die sends COMMIT_DONE with W xor every single bit, W - 1,024 and W - 65,535 before W");
    far.stale_xor.delete();
    if (bad_input == "stale_w")
      far.stale_xor.push_back(16'h0000);
    for (int b = 0; b < 16; b++)
      far.stale_xor.push_back(16'h0001 << b);
    far.stale_minus = '{16'd1024, 16'd65535};
    stale_w_case(half_lane(2, 0, 14), 1'b0);
    far.stale_xor.delete();
    far.stale_minus.delete();
  endtask

  // A split held for several cycles: slice 3's valid is low in every cycle with ready high, until split_left such
  // cycles have passed or the test clears it. Every flit from the first split cycle on may be lost.
  int unsigned split_left;
  int unsigned split_cycles;
  int unsigned split_base;

  initial begin
    split_left = 0;
    split_cycles = 0;
    split_base = 0;
  end

  task automatic split_step();
    if (split_left != 0 && tx_flit_valid && fab_tx_ready === 4'b1111) begin
      if (!mismatch_open) begin
        mismatch_open = 1'b1;
        split_base = tx_accepted;
      end
      fab_tx_valid[3] <= 1'b0;
      split_left--;
      split_cycles++;
    end
  endtask

  // One fabric protocol error event: slice 3 held low for several accepted cycles, then the link goes down
  task automatic split_event(input int unsigned length, output int unsigned cancelled, output int unsigned held);
    logic [31:0] seen;
    int unsigned start;
    split_cycles = 0;
    @(negedge clk_core);
    split_left = length;
    start = cycle;
    while (split_cycles == 0 && cycle - start < 2000)
      @(negedge clk_core);
    wait_irq(IRQ_FAB_ERR, 2000, "FAB_ERR", seen);
    if (!seen[IRQ_LINK_DOWN])
      wait_irq(IRQ_LINK_DOWN, 2000, "LINK_DOWN", seen);
    split_left = 0;
    held = split_cycles;
    cancelled = tx_accepted - split_base;
    mismatch_open = 1'b0;

    // The cancelled flits take no sequence number, so they leave the window
    tx_sequence_accepted -= cancelled;
    note($sformatf("slice 3 low in %0d accepted cycles, %0d flits accepted from the first of them on", held,
                   cancelled));
  endtask

  // Two fabric protocol errors, each a split held for several cycles. CNT_FAB_ERR must count one per error, and
  // CNT_FAB_CANCEL every flit accepted from the first split cycle until the link went down.
  task automatic fab_err_events();
    int unsigned cancelled [2];
    int unsigned held [2];
    int unsigned value;

    continue_phase("fab_err_event");
    watchdog_cycles = 60000;
    if (far_link_up !== 1'b1)
      return;

    // Clear the counts and the interrupt that fab_mismatch left
    reg_write(CNT_FAB_ERR, 32'h0);
    reg_write(CNT_FAB_CANCEL, 32'h0);
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    start_traffic(100);
    cycles(300);

    for (int event_index = 0; event_index < 2; event_index++) begin
      note($sformatf("case: fabric error %0d, slice 3 low for up to 4 accepted cycles", event_index + 1));
      split_event(4, cancelled[event_index], held[event_index]);
      checks++;
      if (held[event_index] < 2)
        fail($sformatf("the split lasted %0d accepted cycles, so the error was not held", held[event_index]));
      read_counter(CNT_FAB_ERR, value);
      $display("FIGURE fab_err_count_%0d %0d", event_index + 1, value);
      expect_equal(value, event_index + 1 + ((bad_input == "counters") ? 1 : 0),
                   $sformatf("CNT_FAB_ERR after %0d errors of %0d and %0d cycles", event_index + 1, held[0],
                             held[event_index]));
      wait_link_up(20000);
      if (far_link_up !== 1'b1)
        return;
      cycles(300);
    end
    drain(6000);
    expect_equal(tx_spared, 0, "flits accepted from a split cycle on that still arrived");
    expect_counter(CNT_FAB_CANCEL, cancelled[0] + cancelled[1], "CNT_FAB_CANCEL, the flits of both errors");
  endtask

  // Delays and gaps of the skew cases. Every lane to the DUT has delay 4 and its empty cycle after word 4, so
  // the gap phase G is 4. Lane A (partition 1, position 10 of half 0) is early by the given cycles with its gap
  // after word 12, later than G. Lane B (partition 3, position 17 of half 1) is 2 cycles early with its gap after
  // word 1, and lane C (partition 2, position 20 of half 0) is 2 cycles early with its gap after word 4.
  localparam int unsigned SKEW_LANE_A = PHYS_LANES * 1 + 10;
  localparam int unsigned SKEW_LANE_B = PHYS_LANES * 3 + 50;
  localparam int unsigned SKEW_LANE_C = PHYS_LANES * 2 + 20;

  task automatic skew_setup(input int unsigned early);
    for (int lane = 0; lane < LINK_LANES; lane++) begin
      channel.set_delay(1, lane, 4);
      channel.set_gap_point(1, lane, 4);
    end
    channel.set_delay(1, SKEW_LANE_A, 4 - early);
    channel.set_gap_point(1, SKEW_LANE_A, 12);
    channel.set_delay(1, SKEW_LANE_B, 2);
    channel.set_gap_point(1, SKEW_LANE_B, 1);
    channel.set_delay(1, SKEW_LANE_C, 2);
    channel.set_gap_point(1, SKEW_LANE_C, 4);
    note($sformatf("case: lane A %0d cycles early with a later gap, lanes B and C 2 cycles early", early));
  endtask

  // Check a register of the partition that CTRL.PART_SEL selects
  task automatic window_expect(input int register_index, input logic [15:0] expected, input logic [15:0] mask,
                               input string name);
    logic [31:0] data;
    reg_read(PARTITION_WINDOW + 12'(4 * register_index), data);
    checks++;
    if ((data[15:0] & mask) !== (expected & mask))
      fail($sformatf("partition %0d %s reads %04h, expected %04h in the bits of %04h", ctrl_value[5:4], name,
                     data[15:0], expected, mask));
  endtask

  // Switch lane A off, unless training did so already, then clear its FIFO error and its pattern error count
  task automatic lane_a_clear();
    logic [31:0] data;
    int unsigned failures_before;

    ctrl_value[5:4] = 2'd1;
    reg_write(CTRL, ctrl_value);
    reg_read(PARTITION_WINDOW + 12'(4 * RX_LANE_ON), data);
    reg_write(PARTITION_WINDOW + 12'(4 * RX_LANE_ON), data & ~32'h0400);
    reg_read(PARTITION_WINDOW + 12'(4 * (RX_ERR_CNT + 10)), data);
    checks++;
    if (data[7:0] == 0)
      fail("partition 1 RX_ERR_CNT of lane A reads 0 after training found the lane bad");

    // Write 1 to the FIFO error bit, then write the count
    failures_before = failures;
    reg_write(PARTITION_WINDOW + 12'(4 * RX_FIFO_ERR), 32'h0400);
    reg_write(PARTITION_WINDOW + 12'(4 * (RX_ERR_CNT + 10)), 32'h0);
    window_expect(RX_FIFO_ERR, 16'h0, 16'h0400, "RX_FIFO_ERR of lane A, switched off, after a write of 1");
    window_expect(RX_ERR_CNT + 10, 16'h0, 16'h00FF, "RX_ERR_CNT of lane A, switched off, after a write");
    if (failures == failures_before)
      note($sformatf("lane A switched off, its FIFO error and count of %0d pattern errors cleared", data[7:0]));
  endtask

  // Check the maps and FIFO errors after a training, then carry traffic without a CRC error
  task automatic skew_check(input string name, input bit lane_a_bad);
    logic [31:0] maps [4];
    int unsigned lane_errors;
    int unsigned start;
    for (int p = 0; p < MODULES; p++)
      maps[p] = 32'h3FFF_3FFF;
    if (lane_a_bad)
      maps[1] = map_word(map_from_bad(10, NO_LANE), MAP_IDENTITY);
    for (int p = 0; p < MODULES; p++)
      reg_expect(RX_MAP0 + 12'(4 * p), maps[p], $sformatf("RX_MAP%0d after %s", p, name));
    partition_expect(1, RX_FIFO_ERR, lane_a_bad ? 16'h0400 : 16'h0000, 16'h0400,
                     {"RX_FIFO_ERR of lane A after ", name});
    partition_expect(3, RX_FIFO_ERR + 3, 16'h0000, 16'h0004, {"RX_FIFO_ERR of lane B after ", name});
    partition_expect(2, RX_FIFO_ERR + 1, 16'h0000, 16'h0010, {"RX_FIFO_ERR of lane C after ", name});
    reg_write(CNT_CRC_ERR, 32'h0);
    reg_write(CNT_LANE_ERR, 32'h0);
    start_traffic(100);
    start = cycle;
    if (lane_a_bad)
      lane_a_clear();
    cycles(1500 - (cycle - start));
    drain(3000);
    expect_counter(CNT_CRC_ERR, 0, {name, ": DUT CRC errors"});
    read_counter(CNT_LANE_ERR, lane_errors);
    expect_equal(lane_errors, 0, {name, ": DUT CNT_LANE_ERR"});
    check_rx_lwc();
  endtask

  // Read STATUS until the trainer, restarted, reaches TRAIN_STATE target or fails. RX_FLIT_ON before START means
  // that a TX_START of the abandoned training was acted on.
  task automatic watch_training(input logic [3:0] target, input string name, output bit failed,
                                output logic [31:0] status);
    int unsigned start;
    bit restarted;
    bit flit_on_seen;
    start = cycle;
    restarted = 1'b0;
    flit_on_seen = 1'b0;
    failed = 1'b0;
    do begin
      reg_read(STATUS, status);
      if (status[3:0] < 4'd7)
        restarted = 1'b1;
      checks++;
      if (restarted && status[STATUS_RX_FLIT_ON] && status[3:0] < 4'd8 && !flit_on_seen) begin
        flit_on_seen = 1'b1;
        fail($sformatf("%s: STATUS %08h, RX_FLIT_ON set in TRAIN_STATE %0d, so a TX_START of the abandoned training was acted on",
                       name, status, status[3:0]));
      end
      if (status[3:0] == 4'd15) begin
        failed = 1'b1;
        return;
      end
      if (cycle - start > 30000) begin
        fail($sformatf("%s: TRAIN_STATE %0d not reached after %0d cycles (STATUS %08h)", name, target, cycle - start,
                       status));
        failed = 1'b1;
        return;
      end
    end while (!(restarted && status[3:0] >= target));
  endtask

  // Once the training that the last RETRAIN started shows READY, write RETRAIN again delay cycles after the DUT's
  // RX_READY leaves its pins, so that the far die's TX_START, sent after the RX_READY exchange, reaches the DUT after
  // its PARAM. The training that follows must run as if no TX_START had been sent. The far die's messages take 24
  // cycles, the longest sideband latency, because the RETRAIN takes about 12 cycles to cross from the fabric clock.
  // The RX_READY, not STATUS, sets the instant, because the time that READY lasts before it depends on the trainer.
  task automatic restart_in_ready(input int unsigned delay, input string name);
    int unsigned starts_before;
    int unsigned readys_before;
    int unsigned start;
    logic [31:0] status;
    bit failed;
    starts_before = stale_starts;
    readys_before = dut_rx_readys;
    channel.sideband_latency[1] = 24;
    trace_restarts = 1'b1;
    watch_training(4'd7, name, failed, status);
    start = cycle;
    while (!failed && dut_rx_readys == readys_before && cycle - start < 2000)
      @(negedge clk_core);
    if (!failed) begin
      cycles(delay);
      reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
      note($sformatf("%s: RETRAIN written %0d cycles after the DUT's RX_READY", name, delay));
      watch_training(4'd9, {name, ", after the restart in READY"}, failed, status);
      checks++;
      if (stale_starts == starts_before)
        fail($sformatf("%s: no TX_START of the abandoned training reached the DUT after its PARAM", name));

      // Retrain once more after a failure, so that the phase goes on
      if (failed) begin
        fail($sformatf("%s: the training after a restart in READY failed, STATUS %08h with FAIL_CODE %0d", name, status,
                       status[11:8]));
        reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
      end
    end
    trace_restarts = 1'b0;
    channel.sideband_latency[1] = 4;
  endtask

  // Dead lane 156 (partition 2, half 0, position 20), and lane 229 (partition 3, half 0, position 25)
  localparam int unsigned GATED_LANE = PHYS_LANES * 2 + 20;
  localparam int unsigned EARLY_LANE = PHYS_LANES * 3 + 25;
  localparam int IRQ_LANE_ERR = 10;

  // Carry traffic for a while and expect no lane error, no CRC error and an RX latency of 6 from the last good lane
  task automatic gated_traffic(input string name, input int unsigned length);
    logic [31:0] seen;
    reg_write(CNT_LANE_ERR, 32'h0);
    reg_write(CNT_CRC_ERR, 32'h0);
    reg_write(IRQ_STATUS, 32'h1 << IRQ_LANE_ERR);
    rx_latency_min = '1;
    rx_latency_max = 0;
    rx_latency_samples = 0;
    start_traffic(100);
    cycles(length);
    drain(3000);
    expect_counter(CNT_LANE_ERR, 0, $sformatf("%s: CNT_LANE_ERR after %0d cycles of traffic", name, length));
    reg_read(IRQ_STATUS, seen);
    checks++;
    if (seen[IRQ_LANE_ERR])
      fail($sformatf("%s: IRQ_STATUS.LANE_ERR set after %0d cycles of traffic (IRQ_STATUS %08h)", name, length, seen));
    expect_counter(CNT_CRC_ERR, 0, {name, ": DUT CRC errors"});
    note($sformatf("%s: RX latency %0d to %0d cycles over %0d flits", name, rx_latency_min, rx_latency_max,
                   rx_latency_samples));
    checks++;
    if (rx_latency_samples == 0)
      fail($sformatf("%s: no flit delivered, so no RX latency measured", name));
    else if (rx_latency_max > 6)
      fail($sformatf("%s: RX latency %0d cycles from the last good lane, above the limit of 6", name, rx_latency_max));
  endtask

  // Expect lane 156 enabled, locked and free of pattern errors
  task automatic expect_lane_back(input string name);
    partition_expect(2, RX_LANE_ON + 1, 16'h0010, 16'h0010, {"RX_LANE_ON1 of lane 156 ", name});
    partition_expect(2, RX_LOCK + 1, 16'h0010, 16'h0010, {"RX_LOCK1 of lane 156 ", name});
    partition_expect(2, RX_ERR_CNT + 20, 16'h0000, 16'h00FF, {"RX_ERR_CNT of lane 156 ", name});
  endtask

  // Every lane to the DUT at one delay, and one data lane with no valid through training. The lane must be mapped
  // out and gated, so it reports no lane error under traffic, and the read schedule must follow the good lanes.
  // Revived, it must come back with a commit under traffic that maps it in, and be checked and used at the next
  // training, in which lane 229 is DESKEW_DEPTH cycles earlier than the rest and must be mapped out. Each of the
  // two trainings is first restarted in READY.
  task automatic test_lane_gated();
    logic [31:0] maps [4];
    logic [31:0] status;
    int unsigned failures_before;

    continue_phase("lane_gated");
    watchdog_cycles = 60000;
    if (far_link_up !== 1'b1)
      return;

    // Retrain with one dead lane, restarting in READY
    note("case: every lane to the DUT at delay 4, lane 156 with no valid, a restart in READY");
    reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
    wait_status_bit(STATUS_LINK_UP, 1'b0, 2000, "LINK_UP");
    for (int lane = 0; lane < LINK_LANES; lane++) begin
      channel.set_delay(1, lane, 4);
      channel.set_gap_point(1, lane, 15);
    end
    channel.kill_lane(1, GATED_LANE, 1'b1);
    restart_in_ready(0, "lane 156 dead");
    wait_link_up(20000);
    if (far_link_up !== 1'b1)
      return;
    reg_expect(RX_MAP0 + 12'd8, map_word(map_from_bad(20, NO_LANE), MAP_IDENTITY), "RX_MAP2 with lane 156 dead");
    partition_expect(2, RX_LANE_ON + 1, 16'h0000, 16'h0010, "RX_LANE_ON1 of lane 156 mapped out");
    gated_traffic("lane 156 mapped out", 2000);

    // Revive the lane and map it in under traffic
    note("case: lane 156 revived and mapped in by a commit under traffic");
    channel.revive_lane(1, GATED_LANE);
    for (int p = 0; p < MODULES; p++)
      maps[p] = 32'h3FFF_3FFF;
    start_traffic(100);
    commit_maps(maps, 8000);
    expect_lane_back("after the commit");
    gated_traffic("lane 156 mapped in", 300);

    // Retrain with lane 229 early, restarting later in READY
    note($sformatf("case: lane 229 %0d cycles early, a restart in READY", DESKEW_DEPTH));
    reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
    wait_status_bit(STATUS_LINK_UP, 1'b0, 2000, "LINK_UP");
    channel.set_delay(1, EARLY_LANE, 4 - DESKEW_DEPTH);
    restart_in_ready(8, "lane 229 early");
    wait_link_up(20000);
    if (far_link_up !== 1'b1) begin
      reg_read(STATUS, status);
      fail($sformatf("lane 229 %0d cycles early: training failed with STATUS %08h instead of mapping the lane out",
                     DESKEW_DEPTH, status));
      return;
    end
    failures_before = failures;
    for (int p = 0; p < MODULES; p++)
      reg_expect(RX_MAP0 + 12'(4 * p), (p == 3) ? map_word(map_from_bad(25, NO_LANE), MAP_IDENTITY) : 32'h3FFF_3FFF,
                 $sformatf("RX_MAP%0d with lane 229 early", p));
    partition_expect(3, RX_LANE_ON + 1, 16'h0000, 16'h0200, "RX_LANE_ON1 of lane 229 mapped out");
    expect_lane_back("at the retraining");
    if (failures == failures_before)
      note("lane 229 mapped out, lane 156 checked and used");
    gated_traffic("lane 229 mapped out", 500);
  endtask

  // Lane A at the limit of the gap-phase rule, 1 cycle early with a later gap, must train as a good lane. One cycle
  // further it must be found bad at training and replaced by the spare of its half. +bad_input=skew moves lane A
  // to 2 cycles in the first training.
  task automatic test_skew_limit();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{4, 4, 4, 4};

    watchdog_cycles = 60000;
    set_delays(to_far, to_dut, 1'b0);
    skew_setup((bad_input == "skew") ? 2 : 1);
    reset_all();
    wait_link_up(20000);
    if (far_link_up !== 1'b1)
      return;
    skew_check("lane A 1 cycle early", 1'b0);

    skew_setup(2);
    reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
    wait_status_bit(STATUS_LINK_UP, 1'b0, 2000, "LINK_UP");
    wait_link_up(20000);
    if (far_link_up !== 1'b1)
      return;
    skew_check("lane A 2 cycles early", 1'b1);
  endtask

  // Lanes of the dead-beside-late cases: partition 1 late with its lane 41 (half 1, position 26) dead, then lane 62
  // of partition 0 (half 1, position 5) late beside lane 1 (half 0, position 1) dead
  localparam int unsigned BESIDE_DELAY = 3;
  localparam int unsigned BESIDE_LATE_DELAY = BESIDE_DELAY + DESKEW_DEPTH - 1;
  localparam int unsigned LATE_PARTITION = 1;
  localparam int unsigned LATE_PARTITION_DEAD_LANE = PHYS_LANES * LATE_PARTITION + 41;
  localparam int unsigned SINGLE_LATE_LANE = 62;
  localparam int unsigned SINGLE_DEAD_LANE = 1;
  localparam int STATUS_TRAIN_FAIL = 6;

  // Read STATUS until training ends in UP or FAIL, and note the TRAIN_STATE values seen on the way
  task automatic follow_training(input string name, input int unsigned limit, output logic [31:0] status);
    string states;
    logic [3:0] last_state;
    int unsigned start;
    start = cycle;
    states = "";
    last_state = 4'd0;
    do begin
      reg_read(STATUS, status);
      if (states == "" || status[3:0] != last_state)
        states = {states, (states == "") ? "" : ", ", $sformatf("%0d", status[3:0])};
      last_state = status[3:0];
    end while (status[3:0] != 4'd9 && status[3:0] != 4'd15 && cycle - start < limit);
    note($sformatf("%s: TRAIN_STATE %s, STATUS %08h after %0d cycles", name, states, status, cycle - start));
  endtask

  // Expect the link up after a failed training, with TRAIN_FAIL cleared by the restart and FAIL_CODE still holding
  // the failure's code, which only the core reset clears
  task automatic expect_kept_fail_code(input string name, input logic [3:0] code);
    logic [31:0] status;
    reg_read(STATUS, status);
    note($sformatf("%s: STATUS %08h, TRAIN_STATE %0d, LINK_UP %0d, TRAIN_FAIL %0d, FAIL_CODE %0d", name, status,
                   status[3:0], status[STATUS_LINK_UP], status[STATUS_TRAIN_FAIL], status[11:8]));
    checks++;
    if (status[3:0] != 4'd9 || !status[STATUS_LINK_UP] || status[STATUS_TRAIN_FAIL] || status[11:8] != code)
      fail($sformatf("%s: STATUS %08h, TRAIN_STATE %0d, LINK_UP %0d, TRAIN_FAIL %0d, FAIL_CODE %0d, expected UP with TRAIN_FAIL clear and FAIL_CODE %0d kept from the failure",
                     name, status, status[3:0], status[STATUS_LINK_UP], status[STATUS_TRAIN_FAIL], status[11:8], code));
  endtask

  function automatic int lowest_lane(input logic [PHYS_LANES-1:0] lanes);
    for (int lane = 0; lane < PHYS_LANES; lane++)
      if (lanes[lane])
        return lane;
    return -1;
  endfunction

  // Expect no FIFO error on any RX lane but the dead one, and lock on every lane that the maps use. RX_MARK_MISS
  // must be set on the dead lane alone, or on no lane when the dead lane found its marker before it died.
  task automatic check_kept_lanes(input string name, input logic [31:0] maps [4], input int unsigned dead_lane,
                                  input bit dead_lane_missed = 1'b1);
    logic [79:0] fifo;
    logic [79:0] lock;
    logic [79:0] miss;
    logic [15:0] word;
    logic [PHYS_LANES-1:0] used;
    logic [PHYS_LANES-1:0] judged;
    logic [PHYS_LANES-1:0] wrong;
    int unsigned failures_before;
    string missed;

    failures_before = failures;
    missed = "the dead lane alone";
    if (!dead_lane_missed)
      missed = "no lane";
    for (int p = 0; p < MODULES; p++) begin
      for (int k = 0; k < 5; k++) begin
        partition_read(p, RX_FIFO_ERR + k, word);
        fifo[16*k +: 16] = word;
        partition_read(p, RX_LOCK + k, word);
        lock[16*k +: 16] = word;
        partition_read(p, RX_MARK_MISS + k, word);
        miss[16*k +: 16] = word;
      end
      used = '0;
      for (int l = 0; l < DATA_LANES; l++)
        used[logical_to_physical(l, maps[p][13:0], maps[p][29:16])] = 1'b1;
      judged = '1;
      if (dead_lane / PHYS_LANES == p)
        judged[dead_lane % PHYS_LANES] = 1'b0;

      checks++;
      wrong = fifo[PHYS_LANES-1:0] & judged;
      if (wrong != 0)
        fail($sformatf("%s: partition %0d RX_FIFO_ERR set on good lanes, %0d of them from lane %0d (RX_FIFO_ERR %04h %04h %04h %04h %04h)",
                       name, p, $countones(wrong), lowest_lane(wrong), fifo[15:0], fifo[31:16], fifo[47:32],
                       fifo[63:48], fifo[79:64]));
      checks++;
      if (miss[PHYS_LANES-1:0] != (dead_lane_missed ? ~judged : '0))
        fail($sformatf("%s: partition %0d RX_MARK_MISS %04h %04h %04h %04h %04h, expected %s",
                       name, p, miss[15:0], miss[31:16], miss[47:32], miss[63:48], miss[79:64], missed));
      checks++;
      wrong = used & ~lock[PHYS_LANES-1:0];
      if (wrong != 0)
        fail($sformatf("%s: partition %0d RX_LOCK clear on lanes that the maps use, %0d of them from lane %0d (RX_LOCK %04h %04h %04h %04h %04h)",
                       name, p, $countones(wrong), lowest_lane(wrong), lock[15:0], lock[31:16], lock[47:32],
                       lock[63:48], lock[79:64]));
    end
    if (failures == failures_before)
      note($sformatf("%s: no FIFO error on a good lane, every lane that the maps use locked, a marker miss on %s",
                     name, missed));
  endtask

  // Kill the dead lane, train from the core reset and expect that lane alone mapped out, every other lane kept, one
  // training, the link up and flits 6 cycles after the last good lane's word
  task automatic dead_late_case(input string name, input int unsigned dead_lane);
    logic [31:0] status;

    // Give the dead lane the base delay and no gap shift, so that the latest arrival, from which the RX latency is
    // measured, is always that of a good lane
    channel.kill_lane(1, dead_lane, 1'b1);
    channel.set_delay(1, dead_lane, BESIDE_DELAY);
    channel.set_gap_point(1, dead_lane, 15);

    // Train from the core reset
    forget_in_flight();
    dut_params = 0;
    dut_last_param = '0;
    reset_all();
    follow_training(name, 30000, status);
    dead_lane_result(name, dead_lane, status);
  endtask

  // Expect the training that ended in status to have mapped out the dead lane alone, kept every other lane, trained
  // once, and to carry flits 6 cycles after the last good lane's word
  task automatic dead_lane_result(input string name, input int unsigned dead_lane, input logic [31:0] status);
    logic [31:0] maps [4];
    int unsigned partition;
    int unsigned physical;

    partition = dead_lane / PHYS_LANES;
    physical = dead_lane % PHYS_LANES;
    for (int p = 0; p < MODULES; p++)
      maps[p] = 32'h3FFF_3FFF;
    if (physical_half(physical) == 0)
      maps[partition] = map_word(map_from_bad(physical_position(physical), NO_LANE), MAP_IDENTITY);
    else
      maps[partition] = map_word(MAP_IDENTITY, map_from_bad(physical_position(physical), NO_LANE));

    checks++;
    if (status[3:0] != 4'd9 || !status[STATUS_LINK_UP] || status[STATUS_TRAIN_FAIL] || status[11:8] != 4'd0)
      fail($sformatf("%s: STATUS %08h, TRAIN_STATE %0d, LINK_UP %0d, TRAIN_FAIL %0d, FAIL_CODE %0d, expected UP and no failure",
                     name, status, status[3:0], status[STATUS_LINK_UP], status[STATUS_TRAIN_FAIL], status[11:8]));

    // Maps, lane registers and trainings
    for (int p = 0; p < MODULES; p++)
      reg_expect(RX_MAP0 + 12'(4 * p), maps[p], $sformatf("%s: RX_MAP%0d", name, p));
    check_kept_lanes(name, maps, dead_lane);
    expect_equal(dut_params, 1, {name, ": trainings that the DUT started (PARAM)"});
    if (status[3:0] != 4'd9)
      return;
    partition_expect(partition, RX_LANE_ON + physical / 16, 16'h0, 16'(1 << (physical % 16)),
                     $sformatf("%s: RX_LANE_ON of dead lane %0d", name, physical));

    // Traffic
    wait_link_up(20000);
    if (far_link_up !== 1'b1)
      return;
    gated_traffic(name, 300);
    checks++;
    if (rx_latency_samples != 0 && rx_latency_min != 6)
      fail($sformatf("%s: RX latency %0d cycles from the last good lane on some flits, expected 6 on every flit", name,
                     rx_latency_min));
  endtask

  // Keep three lanes of each half on time and make every other lane DESKEW_DEPTH + 1 cycles late, beyond the cap.
  // Training must fail with code 3, and RX_MARK_MISS must read 1 on every late lane and 0 on every lane on time,
  // so that across two trainings every lane's marker miss is seen both ways.
  task automatic beyond_cap_case(input int unsigned first_on_time);
    string name;
    logic [31:0] status;
    logic [15:0] word;
    logic [79:0] miss;
    logic [PHYS_LANES-1:0] late;

    name = $sformatf("lanes %0d to %0d of each half on time, the rest beyond the cap", first_on_time, first_on_time + 2);
    note($sformatf("case: %s", name));
    late = '1;
    for (int k = 0; k < 3; k++) begin
      late[first_on_time + k] = 1'b0;
      late[PHYS_LANES / 2 + first_on_time + k] = 1'b0;
    end
    for (int lane = 0; lane < LINK_LANES; lane++) begin
      channel.set_gap_point(1, lane, 0);
      channel.set_delay(1, lane, late[lane % PHYS_LANES] ? BESIDE_DELAY + DESKEW_DEPTH + 1 : BESIDE_DELAY);
    end

    forget_in_flight();
    reset_all();
    follow_training(name, 30000, status);
    checks++;
    if (status[3:0] != 4'd15 || status[11:8] != 4'd3)
      fail($sformatf("%s: STATUS %08h, expected FAIL with FAIL_CODE 3", name, status));
    for (int p = 0; p < MODULES; p++) begin
      for (int k = 0; k < 5; k++) begin
        partition_read(p, RX_MARK_MISS + k, word);
        miss[16*k +: 16] = word;
      end
      checks++;
      if (miss[PHYS_LANES-1:0] != late)
        fail($sformatf("%s: partition %0d RX_MARK_MISS %04h %04h %04h %04h %04h, expected the late lanes",
                       name, p, miss[15:0], miss[31:16], miss[47:32], miss[63:48], miss[79:64]));
    end
    note($sformatf("%s: training failed with code 3, RX_MARK_MISS checked on every lane", name));
  endtask

  // Every lane to the DUT at one delay with its empty cycle right after the marker word, some lanes DESKEW_DEPTH - 1
  // cycles later with their gaps after words 1 to 14, and one data lane with no valid. The late lanes are within
  // the gap-phase limit, so they must be kept beside the dead lane.
  task automatic test_dead_beside_late();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{BESIDE_DELAY, BESIDE_DELAY, BESIDE_DELAY, BESIDE_DELAY};
    int unsigned lane;

    watchdog_cycles = 60000;
    set_delays(to_far, to_dut, 1'b0);

    // Whole partition late, one of its lanes dead
    note($sformatf("case: partition %0d %0d cycles late with gaps after words 1 to 14, its lane 41 dead",
                   LATE_PARTITION, DESKEW_DEPTH - 1));
    for (lane = 0; lane < LINK_LANES; lane++)
      channel.set_gap_point(1, lane, 0);
    for (int p = 0; p < PHYS_LANES; p++) begin
      lane = PHYS_LANES * LATE_PARTITION + p;
      channel.set_delay(1, lane, BESIDE_LATE_DELAY);
      channel.set_gap_point(1, lane, 1 + p % 14);
    end
    dead_late_case("late partition 1, lane 41 dead", LATE_PARTITION_DEAD_LANE);

    // One late lane beside a dead lane of the other half
    note($sformatf("case: lane 62 of partition 0 %0d cycles late with its gap after word 9, lane 1 dead",
                   DESKEW_DEPTH - 1));
    channel.revive_lane(1, LATE_PARTITION_DEAD_LANE);
    for (lane = 0; lane < LINK_LANES; lane++) begin
      channel.set_delay(1, lane, BESIDE_DELAY);
      channel.set_gap_point(1, lane, 0);
    end
    channel.set_delay(1, SINGLE_LATE_LANE, BESIDE_LATE_DELAY);
    channel.set_gap_point(1, SINGLE_LATE_LANE, 9);
    dead_late_case("late lane 62, lane 1 dead", SINGLE_DEAD_LANE);

    // Lanes beyond the cap, in two trainings
    channel.revive_lane(1, SINGLE_DEAD_LANE);
    beyond_cap_case(0);
    beyond_cap_case(3);
  endtask

  // Lanes that die during training: lane 16 of partition 1 (half 0, position 16), lane 60 of partition 0 (half 1,
  // position 7), lane 45 of partition 3 (half 1, position 22) and lane 10 of partition 2 (half 0, position 10).
  // Lane 20 of partition 0 takes pattern errors in the first check of the last two cases, so that a second
  // alignment runs.
  localparam int unsigned DYING_LANE_FIRST = PHYS_LANES * 1 + 16;
  localparam int unsigned DYING_LANE_SECOND = 60;
  localparam int unsigned DYING_LANE_THIRD = PHYS_LANES * 3 + 45;
  localparam int unsigned DYING_LANE_FOURTH = PHYS_LANES * 2 + 10;
  localparam int unsigned ERROR_LANE = 20;

  // Read STATUS until training ends in UP or FAIL, as follow_training does, and kill the dying lane delay cycles
  // after STATUS reads TRAIN_STATE trigger for the occurrence-th time. No STATUS read is made in those cycles, so
  // the delay is exact from the end of the read. error_words corrupts that many words of the error lane as soon as
  // the first TRAIN_STATE 4 is read. A nonzero alignments is the number of alignments, each seen as one entry into
  // TRAIN_STATE 4, that the training must run.
  task automatic follow_dying_lane(input string name, input int unsigned lane, input logic [3:0] trigger,
                                   input int unsigned occurrence, input int unsigned delay,
                                   input int unsigned error_words, output logic [31:0] status,
                                   input int unsigned alignments = 0);
    string states;
    logic [3:0] last_state;
    int unsigned triggers_seen;
    int unsigned checks_seen;
    int unsigned start;
    bit killed;
    start = cycle;
    states = "";
    last_state = 4'd0;
    triggers_seen = 0;
    checks_seen = 0;
    killed = 1'b0;
    do begin
      reg_read(STATUS, status);
      if (states == "" || status[3:0] != last_state)
        states = {states, (states == "") ? "" : ", ", $sformatf("%0d", status[3:0])};
      if (status[3:0] == 4'd4 && last_state != 4'd4) begin
        checks_seen++;
        if (checks_seen == 1 && error_words != 0) begin
          channel.inject_errors(1, ERROR_LANE, error_words, 1'b0);
          note($sformatf("%s: %0d words of lane %0d corrupted in the first CHECK", name, error_words, ERROR_LANE));
        end
      end
      if (status[3:0] == trigger && last_state != trigger) begin
        triggers_seen++;
        if (triggers_seen == occurrence && !killed) begin
          cycles(delay);
          channel.kill_lane(1, lane, 1'b1);
          killed = 1'b1;
          note($sformatf("%s: lane %0d stops %0d cycles after STATUS read TRAIN_STATE %0d, occurrence %0d", name,
                         lane, delay, trigger, occurrence));

          // Make sure the lane died while the trainer was still there
          reg_read(STATUS, status);
          checks++;
          if (status[3:0] != trigger)
            fail($sformatf("%s: TRAIN_STATE %0d just after lane %0d died, expected it still in %0d", name,
                           status[3:0], lane, trigger));
        end
      end
      last_state = status[3:0];
    end while (status[3:0] != 4'd9 && status[3:0] != 4'd15 && cycle - start < 30000);
    note($sformatf("%s: TRAIN_STATE %s, STATUS %08h after %0d cycles", name, states, status, cycle - start));
    checks++;
    if (!killed)
      fail($sformatf("%s: training ended before occurrence %0d of TRAIN_STATE %0d, so lane %0d never died", name,
                     occurrence, trigger, lane));
    if (alignments != 0)
      expect_equal(checks_seen, alignments, {name, ": alignments (entries into CHECK)"});
  endtask

  // Train from the core reset with every lane alive, the dying lane's partition DESKEW_DEPTH - 1 cycles late with
  // gaps after words 1 to 14 and every other lane on time with its gap right after the marker word
  task automatic dying_lane_case(input string name, input int unsigned lane, input logic [3:0] trigger,
                                 input int unsigned occurrence, input int unsigned delay,
                                 input int unsigned error_words, input int unsigned alignments = 0);
    int unsigned partition;
    logic [31:0] status;

    note($sformatf("case: %s", name));
    partition = lane / PHYS_LANES;
    for (int l = 0; l < LINK_LANES; l++) begin
      channel.revive_lane(1, l);
      if (l / PHYS_LANES == partition) begin
        channel.set_delay(1, l, BESIDE_LATE_DELAY);
        channel.set_gap_point(1, l, 1 + (l % PHYS_LANES) % 14);
      end else begin
        channel.set_delay(1, l, BESIDE_DELAY);
        channel.set_gap_point(1, l, 0);
      end
    end

    forget_in_flight();
    dut_params = 0;
    dut_last_param = '0;
    leave_edge();
    reset_all();
    follow_dying_lane(name, lane, trigger, occurrence, delay, error_words, status, alignments);
    dead_lane_result(name, lane, status);
  endtask

  // A data lane of the late partition dies 40 and 210 cycles into the lock wait after the first alignment, 120
  // cycles into the second alignment's lock wait, and 20 cycles after the first check, before the second
  // alignment. Every lane is within its skew limits, so the dying lane alone may be mapped out.
  //
  // The lane that dies in the second lock wait found its marker there, and its partition placed that decision, so
  // the second check is not final and the lane, whose only fault is a FIFO error, stays on for a third alignment
  // (training document, Alignment). It writes no marker there, so the third decision is taken at the cap, and a
  // fourth alignment runs with the lane off. That alignment's read finds no marker on it, so RX_MARK_MISS shows the
  // dying lane alone at the end.
  task automatic test_dies_in_check();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{BESIDE_DELAY, BESIDE_DELAY, BESIDE_DELAY, BESIDE_DELAY};

    watchdog_cycles = 80000;
    set_delays(to_far, to_dut, 1'b0);
    dying_lane_case("lane 16 of partition 1 dies in the first lock wait", DYING_LANE_FIRST, 4'd4, 1, 40, 0);
    dying_lane_case("lane 60 of partition 0 dies in the first lock wait", DYING_LANE_SECOND, 4'd4, 1, 210, 0);
    dying_lane_case("lane 45 of partition 3 dies in the second lock wait", DYING_LANE_THIRD, 4'd4, 2, 120, 8, 4);
    dying_lane_case("lane 10 of partition 2 dies before the second alignment", DYING_LANE_FOURTH, 4'd5, 1, 20, 8);
  endtask

  // The far die's PARAM counts for the DUT's next training when it arrives while the DUT is idle or failed, and
  // that training must then take no longer than one. The DUT's watchdog restarts a training step after 65,536
  // cycles, so the limit below tells a training that waited for it.
  localparam int unsigned ONE_TRAINING_LIMIT = 15000;
  localparam int unsigned FAIL_LANE_FIRST = PHYS_LANES * 2 + 3;

  // Wait for the far die and the DUT to carry flits, at most limit cycles after the cycle start
  task automatic wait_one_training(input string name, input int unsigned start,
                                   input int unsigned limit = ONE_TRAINING_LIMIT);
    logic [31:0] status;
    while (!(far_link_up === 1'b1 && fab_tx_ready[0] === 1'b1) && cycle - start < limit)
      @(negedge clk_core);
    checks++;
    if (far_link_up === 1'b1 && fab_tx_ready[0] === 1'b1) begin
      note($sformatf("%s: link up %0d cycles after the DUT's training started", name, cycle - start));
    end else begin
      reg_read(STATUS, status);
      fail($sformatf("%s: link not up %0d cycles after the DUT's training started (STATUS %08h, TRAIN_STATE %0d)",
                     name, cycle - start, status, status[3:0]));
    end
  endtask

  // Wait for the DUT to answer a PARAM of the far die, counted from answers_before
  task automatic wait_param_answer(input string name, input int unsigned answers_before);
    int unsigned start;
    start = cycle;
    while (dut_param_answers == answers_before && cycle - start < 3000)
      @(negedge clk_core);
    checks++;
    if (dut_param_answers == answers_before)
      fail($sformatf("%s: the DUT did not answer the far die's PARAM within 3000 cycles", name));
    else
      note($sformatf("%s: far die's PARAM answered %0d cycles after the far die started training", name,
                     dut_param_answer_cycle - start));
  endtask

  // Forget the PARAMs counted so far, before the DUT's training starts
  task automatic clear_param_counts();
    dut_params = 0;
    dut_last_param = '0;
    far_params = 0;
    far_last_param = '0;
  endtask

  // Expect one PARAM from each die since the PARAM counts were cleared, and the far die's restarts and exchanges of
  // one training since the counts given
  task automatic expect_one_training(input string name, input int unsigned far_restarts_before,
                                     input int unsigned far_restarts_expected, input int unsigned far_exchanges_before);
    expect_equal(dut_params, 1, {name, ": PARAMs that the DUT sent"});
    expect_equal(far_params, 1, {name, ": PARAMs of the far die that reached the DUT"});
    expect_equal(far.count_trainings - far_restarts_before, far_restarts_expected,
                 {name, ": restarts of the far die's training"});
    expect_equal(far.count_exchanges - far_exchanges_before, 1, {name, ": parameter exchanges that the far die ended"});
  endtask

  // Hold the far die in reset while the DUT leaves its core reset and CTRL.LINK_EN is cleared, so that the PARAM
  // that the DUT sends at once never reaches it. Then start the far die, and set LINK_EN delay cycles after the
  // DUT answered the far die's PARAM.
  task automatic param_before_enable_case(input int unsigned delay);
    string name;
    int unsigned answers_before;
    int unsigned restarts_before;
    int unsigned exchanges_before;
    int unsigned start;
    logic [31:0] status;

    name = $sformatf("LINK_EN %0d cycles after the far PARAM's answer", delay);
    note($sformatf("case: %s", name));

    // Reset, the far die last
    forget_in_flight();
    leave_edge();
    reset_all(1'b1);
    ctrl_value = ctrl_value & ~CTRL_LINK_EN;
    reg_write(CTRL, ctrl_value);
    reg_read(STATUS, status);
    checks++;
    if (status[3:0] != 4'd0)
      fail($sformatf("%s: STATUS %08h with LINK_EN low, expected TRAIN_STATE 0", name, status));

    // Start the far die's training
    clear_param_counts();
    answers_before = dut_param_answers;
    @(negedge clk_core);
    far_rst_n = 1'b1;
    wait_param_answer(name, answers_before);

    // Set LINK_EN
    while (cycle - dut_param_answer_cycle < delay)
      @(negedge clk_core);
    restarts_before = far.count_trainings;
    exchanges_before = far.count_exchanges;
    start = cycle;
    ctrl_value = ctrl_value | CTRL_LINK_EN;
    reg_write(CTRL, ctrl_value);
    wait_one_training(name, start);
    expect_one_training(name, restarts_before, 0, exchanges_before);
  endtask

  // Two dies whose LINK_EN rise at different times: the far die's PARAM arrives while the DUT is idle, and the DUT
  // is enabled after 8, 600 and 2,050 cycles. One training must bring the link up.
  task automatic test_param_before_enable();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{4, 4, 4, 4};

    watchdog_cycles = 80000;
    set_delays(to_far, to_dut, 1'b0);
    param_before_enable_case(8);
    param_before_enable_case(600);
    param_before_enable_case(2050);
    core_reset_while_far_waits();
  endtask

  // Start the DUT while the far die is held in reset, so that the DUT's PARAM goes unanswered, then start the far
  // die. The DUT answers the far PARAM without WAITING, because its own PARAM is not answered, so the far die waits
  // in its exchange with its PARAM answered. A core reset of the DUT before its next resend of PARAM clears the
  // DUT's record of the far PARAM, and the far die's answer to the DUT's new PARAM must stand for it.
  task automatic core_reset_while_far_waits();
    string name;
    int unsigned answers_before;
    int unsigned param_cycle;
    int unsigned restarts_before;
    int unsigned exchanges_before;
    int unsigned start;
    logic [31:0] status;

    name = "core reset while the far die waits with its PARAM answered";
    note($sformatf("case: %s", name));

    // Start the DUT alone. CTRL resets to LINK_EN set, so the trainer starts as the core reset ends.
    forget_in_flight();
    leave_edge();
    reset_all(1'b1);
    ctrl_value = ctrl_value | CTRL_LINK_EN;
    reg_read(STATUS, status);
    checks++;
    if (status[3:0] != 4'd1)
      fail($sformatf("%s: STATUS %08h with the far die in reset, expected TRAIN_STATE 1", name, status));

    // Start the far die and let the DUT answer its PARAM
    answers_before = dut_param_answers;
    param_cycle = dut_param_cycle;
    @(negedge clk_core);
    far_rst_n = 1'b1;
    wait_param_answer(name, answers_before);
    cycles(20);
    checks++;
    if (far_link_up === 1'b1 || !far.own_answered || far.far_param_seen)
      fail($sformatf("%s: far die not waiting for the DUT's PARAM with its own answered (answered %0d, DUT PARAM seen %0d)",
                     name, far.own_answered, far.far_param_seen));
    checks++;
    if (dut_param_cycle != param_cycle)
      fail($sformatf("%s: the DUT resent its PARAM before its core reset", name));
    restarts_before = far.count_trainings;
    exchanges_before = far.count_exchanges;

    // Core reset of the DUT alone
    clear_param_counts();
    leave_edge();
    rst_core_n = 1'b0;
    clear_window();
    cycles(8);
    #0.2;
    rst_core_n = 1'b1;
    start = cycle;
    note("DUT core reset released");
    wait_one_training(name, start);
    expect_equal(dut_params, 1, {name, ": PARAMs that the DUT sent"});
    expect_equal(far_params, 0, {name, ": PARAMs of the far die that reached the DUT after its core reset"});
    expect_equal(far.count_trainings - restarts_before, 0, {name, ": restarts of the far die's training"});
    expect_equal(far.count_exchanges - exchanges_before, 1, {name, ": parameter exchanges that the far die ended"});
    checks++;
    if (!far_answer_waiting)
      fail($sformatf("%s: the far die's answer to the DUT's PARAM has no WAITING", name));
  endtask

  // Fail the DUT's training with three dead lanes in half 0 of partition 2, restart the far die's training while
  // the DUT is in FAIL, and write RETRAIN 300 cycles after the DUT answered the far die's PARAM
  task automatic test_param_in_fail();
    string name;
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{4, 4, 4, 4};
    int unsigned answers_before;
    int unsigned restarts_before;
    int unsigned exchanges_before;
    int unsigned start;
    logic [31:0] status;

    watchdog_cycles = 60000;
    name = "far PARAM while the DUT is in FAIL";
    note($sformatf("case: %s", name));
    set_delays(to_far, to_dut, 1'b0);
    for (int k = 0; k < 3; k++)
      channel.kill_lane(1, FAIL_LANE_FIRST + k, 1'b1);
    forget_in_flight();
    reset_all();
    follow_training(name, 30000, status);
    checks++;
    if (status[3:0] != 4'd15 || status[11:8] != 4'd3)
      fail($sformatf("%s: STATUS %08h after three dead lanes in one half, expected FAIL with FAIL_CODE 3", name,
                     status));
    for (int k = 0; k < 3; k++)
      channel.revive_lane(1, FAIL_LANE_FIRST + k);

    // Restart the far die's training
    clear_param_counts();
    answers_before = dut_param_answers;
    @(negedge clk_core);
    link_enable = 1'b0;
    cycles(4);
    link_enable = 1'b1;
    wait_param_answer(name, answers_before);
    restarts_before = far.count_trainings;
    exchanges_before = far.count_exchanges;
    reg_read(STATUS, status);
    checks++;
    if (status[3:0] != 4'd15)
      fail($sformatf("%s: STATUS %08h after the far die's PARAM, expected TRAIN_STATE 15", name, status));

    // Retrain
    while (cycle - dut_param_answer_cycle < 300)
      @(negedge clk_core);
    start = cycle;
    reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
    wait_one_training(name, start);
    expect_one_training(name, restarts_before, 0, exchanges_before);
  endtask

  // With the link up, RETRAIN at the DUT: the DUT sends one PARAM, the far die restarts on it and sends one, and
  // the far die's PARAM of the training that it left must not count at the DUT. Traffic follows.
  task automatic test_retrain_param_count();
    string name;
    int unsigned restarts_before;
    int unsigned exchanges_before;
    int unsigned start;

    name = "RETRAIN with the link up";
    note($sformatf("case: %s", name));
    if (far_link_up !== 1'b1) begin
      note("link down after the last case, so train from the core reset first");
      forget_in_flight();
      leave_edge();
      reset_all();
      wait_link_up(20000);
      if (far_link_up !== 1'b1)
        return;
    end

    clear_param_counts();
    restarts_before = far.count_trainings;
    exchanges_before = far.count_exchanges;
    start = cycle;
    reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
    while (far_link_up === 1'b1 && cycle - start < 2000)
      @(negedge clk_core);
    checks++;
    if (far_link_up === 1'b1)
      fail($sformatf("%s: far die still up 2000 cycles after RETRAIN", name));
    wait_one_training(name, start);
    expect_one_training(name, restarts_before, 1, exchanges_before);
    if (far_link_up !== 1'b1)
      return;
    start_traffic(100);
    cycles(500);
    drain(3000);
  endtask

  // The far die answers the DUT's PARAM with version 3, so training must stop in FAIL with code 1 and raise the
  // TRAIN_FAIL interrupt. The far die is held in reset while the DUT leaves its core reset, so that FAIL_CODE can be
  // read before any answer, and the DUT's resend of its lost PARAM meets the wrong version. RETRAIN with version 2
  // then brings the link up, and FAIL_CODE must still read 1.
  localparam logic [7:0] OTHER_VERSION = 8'd3;
  localparam int IRQ_TRAIN_FAIL = 2;

  task automatic test_param_version();
    string name;
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{4, 4, 4, 4};
    int unsigned restarts_before;
    int unsigned exchanges_before;
    int unsigned start;
    logic [31:0] status;
    logic [31:0] seen;

    name = $sformatf("far die answers PARAM with version %0d", OTHER_VERSION);
    note($sformatf("case: %s", name));
    set_delays(to_far, to_dut, 1'b0);

    // Start the DUT alone and read FAIL_CODE before the case
    forget_in_flight();
    reset_all(1'b1);
    reg_read(STATUS, status);
    note($sformatf("%s: STATUS %08h before the answer, FAIL_CODE %0d", name, status, status[11:8]));
    checks++;
    if (status[3:0] != 4'd1 || status[STATUS_TRAIN_FAIL] || status[11:8] == 4'd1)
      fail($sformatf("%s: STATUS %08h with the far die in reset, expected TRAIN_STATE 1, no TRAIN_FAIL and a FAIL_CODE other than 1",
                     name, status));

    // Enable the TRAIN_FAIL interrupt alone
    reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
    reg_write(IRQ_ENABLE, 32'h1 << IRQ_TRAIN_FAIL);
    repeat (10) @(negedge clk_fab);
    checks++;
    if (ahb_irq !== 1'b0)
      fail($sformatf("%s: ahb_irq high before the far die started", name));

    // Start the far die with the other version
    far.answer_version = OTHER_VERSION;
    @(negedge clk_core);
    far_rst_n = 1'b1;
    follow_training(name, 5000, status);
    checks++;
    if (far_answer_version != OTHER_VERSION)
      fail($sformatf("%s: the far die's last answer to PARAM reached the DUT with version %0d", name,
                     far_answer_version));
    checks++;
    if (status[3:0] != 4'd15 || !status[STATUS_TRAIN_FAIL] || status[11:8] != 4'd1)
      fail($sformatf("%s: STATUS %08h, TRAIN_STATE %0d, TRAIN_FAIL %0d, FAIL_CODE %0d, expected FAIL with TRAIN_FAIL and FAIL_CODE 1",
                     name, status, status[3:0], status[STATUS_TRAIN_FAIL], status[11:8]));

    // Expect the interrupt at the pin and in IRQ_STATUS, then clear it
    start = cycle;
    while (ahb_irq !== 1'b1 && cycle - start < 200)
      @(negedge clk_core);
    checks++;
    if (ahb_irq !== 1'b1)
      fail($sformatf("%s: ahb_irq not raised by TRAIN_FAIL within 200 cycles", name));
    reg_read(IRQ_STATUS, seen);
    checks++;
    if (!seen[IRQ_TRAIN_FAIL])
      fail($sformatf("%s: IRQ_STATUS %08h without TRAIN_FAIL", name, seen));
    reg_write(IRQ_STATUS, 32'h1 << IRQ_TRAIN_FAIL);
    repeat (10) @(negedge clk_fab);
    checks++;
    if (ahb_irq !== 1'b0)
      fail($sformatf("%s: ahb_irq still high after TRAIN_FAIL was cleared", name));
    reg_write(IRQ_ENABLE, 32'h0);

    // The far die has gone on to its pattern, and the DUT must stay in FAIL
    cycles(200);
    reg_read(STATUS, status);
    checks++;
    if (status[3:0] != 4'd15 || status[11:8] != 4'd1)
      fail($sformatf("%s: STATUS %08h 200 cycles after the failure, expected FAIL with FAIL_CODE 1 until RETRAIN", name,
                     status));

    // Retrain with version 2
    far.answer_version = PROTOCOL_VERSION;
    name = "RETRAIN after the failure with code 1";
    note($sformatf("case: %s", name));
    clear_param_counts();
    restarts_before = far.count_trainings;
    exchanges_before = far.count_exchanges;
    start = cycle;
    reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
    wait_one_training(name, start);
    expect_one_training(name, restarts_before, 1, exchanges_before);
    expect_kept_fail_code(name, 4'd1);
    if (far_link_up !== 1'b1)
      return;

    // Carry traffic
    start_traffic(100);
    cycles(300);
    drain(3000);
  endtask

  // A lost answer to the far die's PARAM must cost the far die one resend, SB_RESEND_CYCLES after that PARAM, and no
  // more. Allow one training and that resend. A training that waits for the DUT's watchdog takes 65,536 cycles more.
  localparam int unsigned ANSWER_LOST_LIMIT = ONE_TRAINING_LIMIT + SB_RESEND_CYCLES;

  // Make the far die's next request take tag count: with the DUT idle, start and stop the far die's training count
  // times, each time once the DUT has answered its PARAM
  task automatic far_tags_used(input string name, input int unsigned count);
    int unsigned answers_before;
    int unsigned start;
    for (int unsigned k = 0; k < count; k++) begin
      answers_before = dut_param_answers;
      @(negedge clk_core);
      link_enable = 1'b1;
      start = cycle;
      while (dut_param_answers == answers_before && cycle - start < 3000)
        @(negedge clk_core);
      checks++;
      if (dut_param_answers == answers_before) begin
        fail($sformatf("%s: the idle DUT did not answer the far PARAM of tag %0d within 3000 cycles", name, k));
        return;
      end
      cycles(20);
      @(negedge clk_core);
      link_enable = 1'b0;
      cycles(4);
    end
    checks++;
    if (far.next_tag != 4'(count))
      fail($sformatf("%s: the far die's next tag is %0d, expected %0d", name, far.next_tag, count));
    else
      note($sformatf("%s: the far die sent %0d PARAMs to the idle DUT, its next tag is %0d", name, count, count));
  endtask

  // Reset with the DUT's LINK_EN low and the far die idle, the far die last, and use count tags of the far die
  task automatic reset_far_idle(input string name, input int unsigned count);
    logic [31:0] status;
    forget_in_flight();
    leave_edge();
    link_enable = 1'b0;
    reset_all(1'b1);
    ctrl_value = ctrl_value & ~CTRL_LINK_EN;
    reg_write(CTRL, ctrl_value);
    @(negedge clk_core);
    far_rst_n = 1'b1;
    far_tags_used(name, count);
    reg_read(STATUS, status);
    checks++;
    if (status[3:0] != 4'd0)
      fail($sformatf("%s: STATUS %08h with LINK_EN low, expected TRAIN_STATE 0", name, status));
  endtask

  // Start the far die's training and lose the DUT's answer to its PARAM, which must have tag and WAITING as given.
  // The PARAM counts restart here, so that the case counts one training of each die from this point.
  task automatic lose_param_answer(input string name, input int unsigned tag, input bit waiting);
    int unsigned answers_before;
    channel.drop_sideband(0, 1, 32'hFFF0_0000, {RESPONSE | SB_PARAM, 4'(tag), 20'h0});
    channel.sideband_dropped[0] = 0;
    clear_param_counts();
    answers_before = dut_param_answers;
    @(negedge clk_core);
    link_enable = 1'b1;
    wait_param_answer(name, answers_before);
    cycles(10);
    checks++;
    if (far_params != 1 || far_last_param[55:52] != 4'(tag))
      fail($sformatf("%s: %0d far PARAMs reached the DUT, the last with tag %0d, expected one with tag %0d", name,
                     far_params, far_last_param[55:52], tag));
    checks++;
    if (channel.sideband_dropped[0] != 1 || dut_answer_waiting != waiting)
      fail($sformatf("%s: %0d answers of the DUT lost, the last answer to PARAM with WAITING %0d, expected one lost with WAITING %0d",
                     name, channel.sideband_dropped[0], dut_answer_waiting, waiting));
    else
      note($sformatf("%s: DUT's answer to the far PARAM, WAITING %0d, lost", name, waiting));
  endtask

  // Expect the far die's answer to the DUT's PARAM of the start at cycle start, without WAITING, at the DUT before
  // the far die's resend. Otherwise the case did not test a start between the lost answer and the resend.
  task automatic expect_start_before_resend(input string name, input int unsigned start);
    checks++;
    if (far_param_copy_cycle == far_param_cycle)
      fail($sformatf("%s: the far die did not resend its PARAM", name));
    else if (far_answer_cycle < start || far_answer_cycle > far_param_copy_cycle || far_answer_waiting)
      fail($sformatf("%s: far answer to the DUT's PARAM %0d cycles after the start, WAITING %0d, the far resend %0d cycles after it; expected the answer first and no WAITING",
                     name, far_answer_cycle - start, far_answer_waiting, far_param_copy_cycle - start));
    else
      note($sformatf("%s: far die answered the DUT's PARAM %0d cycles and resent its PARAM %0d cycles after the start",
                     name, far_answer_cycle - start, far_param_copy_cycle - start));
  endtask

  // The DUT is idle with LINK_EN low, and the far die starts with a PARAM of the given tag. The DUT's answer is lost,
  // and LINK_EN rises delay cycles after that PARAM reached the DUT. The far die, its own PARAM unanswered, answers
  // the DUT's PARAM without WAITING, and the DUT must take the far die's resend as the far PARAM of its training.
  task automatic answer_lost_enable_case(input int unsigned tag, input int unsigned delay);
    string name;
    int unsigned restarts_before;
    int unsigned exchanges_before;
    int unsigned start;

    name = $sformatf("answer to far PARAM tag %0d lost, LINK_EN %0d cycles after it", tag, delay);
    note($sformatf("case: %s", name));
    reset_far_idle(name, tag);
    lose_param_answer(name, tag, 1'b0);
    restarts_before = far.count_trainings;
    exchanges_before = far.count_exchanges;

    // Set LINK_EN
    while (cycle - far_param_cycle < delay)
      @(negedge clk_core);
    start = cycle;
    ctrl_value = ctrl_value | CTRL_LINK_EN;
    reg_write(CTRL, ctrl_value);
    wait_one_training(name, start, ANSWER_LOST_LIMIT);
    expect_start_before_resend(name, start);
    expect_one_training(name, restarts_before, 0, exchanges_before);
    if (far_link_up !== 1'b1)
      return;
    start_traffic(100);
    cycles(300);
    drain(3000);
  endtask

  // The idle far die answers the DUT's PARAM, so the DUT waits in TRAIN_STATE 1 for the far PARAM alone. The far die
  // starts with a PARAM of the given tag, and the DUT's answer, with WAITING, is lost. RETRAIN delay cycles after that
  // PARAM reached the DUT restarts the DUT, whose new PARAM the far die answers without WAITING. The far die's resend
  // then gets the DUT's stored answer with WAITING and goes on, and the DUT must take that resend as the far PARAM
  // of its new training.
  task automatic answer_lost_retrain_case(input int unsigned tag, input int unsigned delay);
    string name;
    int unsigned answer_before;
    int unsigned restarts_before;
    int unsigned exchanges_before;
    int unsigned start;
    logic [31:0] status;

    name = $sformatf("answer with WAITING to far PARAM tag %0d lost, RETRAIN %0d cycles after it", tag, delay);
    note($sformatf("case: %s", name));
    reset_far_idle(name, tag);

    // Start the DUT and let the idle far die answer its PARAM
    answer_before = far_answer_cycle;
    ctrl_value = ctrl_value | CTRL_LINK_EN;
    reg_write(CTRL, ctrl_value);
    start = cycle;
    while (far_answer_cycle == answer_before && cycle - start < 3000)
      @(negedge clk_core);
    cycles(20);
    reg_read(STATUS, status);
    checks++;
    if (far_answer_cycle == answer_before || status[3:0] != 4'd1)
      fail($sformatf("%s: STATUS %08h after the idle far die's answer, expected TRAIN_STATE 1", name, status));

    lose_param_answer(name, tag, 1'b1);
    restarts_before = far.count_trainings;
    exchanges_before = far.count_exchanges;

    // Retrain
    while (cycle - far_param_cycle < delay)
      @(negedge clk_core);
    start = cycle;
    reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
    wait_one_training(name, start, ANSWER_LOST_LIMIT);
    expect_start_before_resend(name, start);
    expect_one_training(name, restarts_before, 0, exchanges_before);
    if (far_link_up !== 1'b1)
      return;
    start_traffic(100);
    cycles(300);
    drain(3000);
  endtask

  // A lost answer to the far die's PARAM, then a start of the DUT by LINK_EN or RETRAIN before the far die resends
  // that PARAM, over a spread of delays and tags
  task automatic test_param_answer_lost();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{4, 4, 4, 4};

    watchdog_cycles = 6 * (ANSWER_LOST_LIMIT + 10000);
    set_delays(to_far, to_dut, 1'b0);
    answer_lost_enable_case(4, 68);
    answer_lost_enable_case(9, 180);
    answer_lost_enable_case(15, 298);
    answer_lost_retrain_case(3, 90);
    answer_lost_retrain_case(7, 480);
    answer_lost_retrain_case(12, 850);
  endtask

  // Lane 12 of partition 3 (half 0, position 12) loses the marker word that the second arm's measurement watches
  localparam int unsigned WATCHED_MARKER_PARTITION = 3;
  localparam int unsigned WATCHED_MARKER_LANE = PHYS_LANES * WATCHED_MARKER_PARTITION + 12;

  // Every lane to the DUT on time and alive, and one lane that loses the marker word that the measurement of the
  // first alignment watches. Its partition's mark_last never comes, so the decision is taken at the cap with no
  // lane bad, and the trainer must align again: two checks in one training, no lane mapped out and flits 6 cycles
  // after the last lane's word.
  task automatic test_watched_marker_lost();
    string name;
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{BESIDE_DELAY, BESIDE_DELAY, BESIDE_DELAY, BESIDE_DELAY};
    logic [31:0] maps [4];
    logic [31:0] status;
    logic [15:0] marker_word;
    logic [3:0] last_state;
    string states;
    int unsigned checks_seen;
    int unsigned start;

    name = "lane 12 of partition 3 loses the measured marker";
    note($sformatf("case: %s", name));
    set_delays(to_far, to_dut, 1'b0);

    // Train from the core reset, with the window on the lane's partition
    forget_in_flight();
    dut_params = 0;
    dut_last_param = '0;
    leave_edge();
    reset_all();
    ctrl_value[5:4] = 2'(WATCHED_MARKER_PARTITION);
    reg_write(CTRL, ctrl_value);

    // Take the measured marker as the one after the first arm's set of markers, and make sure that the second arm
    // clears that set before the far die sends it
    wait_window_bit(PARTITION_STATUS, 1, 1'b1, 8000, "partition 3 marker set of the first arm");
    marker_word = {far.tx_lwc[15:8] + 8'd1, 8'h00};
    wait_window_bit(PARTITION_STATUS, 1, 1'b0, 1000, "partition 3 marker set cleared by the second arm");
    checks++;
    if (16'(marker_word - far.tx_lwc) > 16'd255) begin
      fail($sformatf("%s: second arm seen at far TX word %0d, after the measured marker %0d", name, far.tx_lwc,
                     marker_word));
      return;
    end

    // Corrupt the measured marker word on the lane as the channel takes it from the far die
    do
      @(negedge clk_core);
    while (far.tx_lwc != marker_word + 16'd1);
    channel.inject_errors(1, WATCHED_MARKER_LANE, 1, 1'b0);
    note($sformatf("marker of TX word %0d lost on lane 12 of partition 3", marker_word));

    // Follow the training and count its checks
    start = cycle;
    states = "";
    last_state = 4'd0;
    checks_seen = 0;
    do begin
      reg_read(STATUS, status);
      if (states == "" || status[3:0] != last_state)
        states = {states, (states == "") ? "" : ", ", $sformatf("%0d", status[3:0])};
      if (status[3:0] == 4'd4 && last_state != 4'd4)
        checks_seen++;
      last_state = status[3:0];
    end while (status[3:0] != 4'd9 && status[3:0] != 4'd15 && cycle - start < 30000);
    note($sformatf("%s: TRAIN_STATE %s, STATUS %08h after %0d cycles", name, states, status, cycle - start));
    checks++;
    if (status[3:0] != 4'd9 || !status[STATUS_LINK_UP] || status[STATUS_TRAIN_FAIL] || status[11:8] != 4'd0)
      fail($sformatf("%s: STATUS %08h, TRAIN_STATE %0d, LINK_UP %0d, TRAIN_FAIL %0d, FAIL_CODE %0d, expected UP and no failure",
                     name, status, status[3:0], status[STATUS_LINK_UP], status[STATUS_TRAIN_FAIL], status[11:8]));
    expect_equal(checks_seen, 2, {name, ": CHECK phases of the training"});

    // Maps, lane registers and trainings
    for (int p = 0; p < MODULES; p++) begin
      maps[p] = 32'h3FFF_3FFF;
      reg_expect(RX_MAP0 + 12'(4 * p), maps[p], $sformatf("%s: RX_MAP%0d", name, p));
    end
    check_kept_lanes(name, maps, LINK_LANES, 1'b0);
    expect_equal(dut_params, 1, {name, ": trainings that the DUT started (PARAM)"});
    if (status[3:0] != 4'd9)
      return;

    // Traffic
    wait_link_up(20000);
    if (far_link_up !== 1'b1)
      return;
    gated_traffic(name, 300);
    checks++;
    if (rx_latency_samples != 0 && rx_latency_min != 6)
      fail($sformatf("%s: RX latency %0d cycles from the last lane on some flits, expected 6 on every flit", name,
                     rx_latency_min));
  endtask

  // Waits of the alignment: the second arm half a marker period after the first mark_first, and the longest wait
  // for a marker after either arm
  localparam int unsigned ARM_GAP_CYCLES = 136;
  localparam int unsigned MARKER_WAIT = 1024;

  // Allow 32 cycles for the latencies from the pins to the trainer and from its timeout to ahb_irq, about 10 in all.
  // The allowance stays well below ARM_GAP_CYCLES, so a timeout of the first arm cannot pass for one of the second.
  localparam int unsigned NO_MARKER_SLACK = 32;

  // Markers at the DUT's RX pins: cycles in which more than half of the lanes carry the marker byte with valid
  bit marker_watch;
  int unsigned markers_at_pins;
  int unsigned marker_pin_cycle;

  initial begin
    marker_watch = 1'b0;
    markers_at_pins = 0;
    marker_pin_cycle = 0;
  end

  always @(negedge clk_core) begin
    int unsigned count;
    if (marker_watch) begin
      count = 0;
      for (int lane = 0; lane < LINK_LANES; lane++)
        if (phy_rx_valid[lane] === 1'b1 && phy_rx_data[8*lane +: 8] === MARKER_BYTE)
          count++;
      if (count > LINK_LANES / 2) begin
        markers_at_pins++;
        marker_pin_cycle = cycle;
      end
    end
  end

  // Kill every lane to the DUT with its valid low, because random bytes with valid would soon give three lanes of a
  // half a false marker
  task automatic set_dut_lanes_dead(input bit dead);
    for (int lane = 0; lane < LINK_LANES; lane++)
      if (dead)
        channel.kill_lane(1, lane, 1'b1);
      else
        channel.revive_lane(1, lane);
  endtask

  task automatic wait_fail_irq(input string name, input int unsigned limit, output int unsigned irq_cycle);
    int unsigned start;
    start = cycle;
    while (ahb_irq !== 1'b1 && cycle - start < limit)
      @(negedge clk_core);
    irq_cycle = cycle;
    checks++;
    if (ahb_irq !== 1'b1)
      fail($sformatf("%s: ahb_irq not raised within %0d cycles with TRAIN_FAIL enabled", name, limit));
  endtask

  // Train from the core reset with no marker after one arm. For the first arm every lane to the DUT is dead from
  // the start. For the second, every lane stops once partition 0 records the first arm's marker, well before the
  // second arm. Training must stop in FAIL with FAIL_CODE 2, and ahb_irq must rise MARKER_WAIT cycles after the arm
  // that timed out: SETTLE_CYCLES after the TRAIN exchange at the pins for the first arm, ARM_GAP_CYCLES after the
  // first arm's marker at the pins for the second.
  task automatic no_marker_case(input bit second_arm);
    string name;
    string reference_name;
    logic [31:0] status;
    logic [31:0] seen;
    int unsigned exchange;
    int unsigned reference;
    int unsigned expected;
    int unsigned delay;
    int unsigned irq_cycle;
    int unsigned markers_before;

    name = second_arm ? "no marker after the second arm" : "no marker after the first arm";
    note($sformatf("case: %s", name));

    // Train from the core reset
    set_dut_lanes_dead(!second_arm);
    forget_in_flight();
    far_train_cycle = 0;
    far_train_answer_cycle = 0;
    markers_at_pins = 0;
    marker_pin_cycle = 0;
    marker_watch = 1'b1;
    leave_edge();
    reset_all();

    // Start from FAIL_CODE 0, because a trainer that does not set code 2 keeps the code it held
    reg_read(STATUS, status);
    note($sformatf("%s: STATUS %08h after the core reset, TRAIN_STATE %0d, FAIL_CODE %0d", name, status, status[3:0],
                   status[11:8]));
    checks++;
    if (status[3:0] == 4'd15 || status[11:8] != 4'd0)
      fail($sformatf("%s: STATUS %08h after the core reset, expected FAIL_CODE 0 and a training under way", name,
                     status));
    reg_write(IRQ_ENABLE, 32'h1 << IRQ_TRAIN_FAIL);

    // Stop every lane on the first arm's marker
    markers_before = 0;
    if (second_arm) begin
      ctrl_value[5:4] = 2'd0;
      reg_write(CTRL, ctrl_value);
      wait_window_bit(PARTITION_STATUS, 1, 1'b1, 8000, {name, ": partition 0 marker record of the first arm"});
      set_dut_lanes_dead(1'b1);
      markers_before = markers_at_pins;
      note($sformatf("%s: every lane to the DUT stops %0d cycles after the first arm's marker reached the pins", name,
                     cycle - marker_pin_cycle));
      checks++;
      if (markers_at_pins == 0 || cycle - marker_pin_cycle >= ARM_GAP_CYCLES)
        fail($sformatf("%s: lanes stopped %0d cycles after the last marker at the pins (%0d markers seen), not before the second arm",
                       name, cycle - marker_pin_cycle, markers_at_pins));
    end

    // Wait for the failure and read it
    wait_fail_irq(name, 8000, irq_cycle);
    reg_read(STATUS, status);
    reg_read(IRQ_STATUS, seen);
    note($sformatf("%s: STATUS %08h, TRAIN_STATE %0d, TRAIN_FAIL %0d, FAIL_CODE %0d, IRQ_STATUS %08h", name, status,
                   status[3:0], status[STATUS_TRAIN_FAIL], status[11:8], seen));
    checks++;
    if (status[3:0] != 4'd15 || !status[STATUS_TRAIN_FAIL] || status[11:8] != 4'd2)
      fail($sformatf("%s: STATUS %08h, TRAIN_STATE %0d, TRAIN_FAIL %0d, FAIL_CODE %0d, expected FAIL with TRAIN_FAIL and FAIL_CODE 2",
                     name, status, status[3:0], status[STATUS_TRAIN_FAIL], status[11:8]));
    checks++;
    if (!seen[IRQ_TRAIN_FAIL])
      fail($sformatf("%s: IRQ_STATUS %08h, TRAIN_FAIL not set", name, seen));
    checks++;
    if (markers_at_pins != markers_before)
      fail($sformatf("%s: %0d markers reached the pins with every lane dead", name, markers_at_pins - markers_before));

    // Time the failure from the event at the pins that started the arm's wait
    exchange = (far_train_cycle > far_train_answer_cycle) ? far_train_cycle : far_train_answer_cycle;
    if (second_arm) begin
      reference = marker_pin_cycle;
      reference_name = "the first arm's marker at the pins";
      expected = ARM_GAP_CYCLES + MARKER_WAIT;
    end else begin
      reference = exchange;
      reference_name = "the TRAIN exchange at the pins";
      expected = SETTLE_CYCLES + MARKER_WAIT;
    end
    delay = irq_cycle - reference;
    if (second_arm)
      note($sformatf("%s: ahb_irq %0d cycles after %s, %0d after the TRAIN exchange", name, delay, reference_name,
                     irq_cycle - exchange));
    else
      note($sformatf("%s: ahb_irq %0d cycles after %s", name, delay, reference_name));
    checks++;
    if (far_train_cycle == 0 || far_train_answer_cycle == 0 || reference == 0)
      fail($sformatf("%s: no TRAIN exchange or marker seen at the pins to time the failure from", name));
    else if (delay < expected || delay > expected + NO_MARKER_SLACK)
      fail($sformatf("%s: ahb_irq %0d cycles after %s, expected %0d to %0d", name, delay, reference_name, expected,
                     expected + NO_MARKER_SLACK));
    else if (second_arm && irq_cycle - exchange < SETTLE_CYCLES + ARM_GAP_CYCLES + MARKER_WAIT)
      fail($sformatf("%s: ahb_irq %0d cycles after the TRAIN exchange, too early for a timeout of the second arm",
                     name, irq_cycle - exchange));
    reg_write(IRQ_STATUS, seen);
  endtask

  // Training with no marker after the first arm, then after the second, each from a core reset. The link is then
  // retrained from FAIL with every lane back, and FAIL_CODE must still read 2.
  task automatic test_no_marker();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{BESIDE_DELAY, BESIDE_DELAY, BESIDE_DELAY, BESIDE_DELAY};

    set_delays(to_far, to_dut, 1'b0);
    no_marker_case(1'b0);
    no_marker_case(1'b1);

    // Retrain with every lane back
    note("case: every lane to the DUT back, RETRAIN from FAIL");
    marker_watch = 1'b0;
    set_dut_lanes_dead(1'b0);
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(CTRL, ctrl_value | CTRL_RETRAIN);
    wait_link_up(20000);
    if (far_link_up !== 1'b1)
      return;
    expect_kept_fail_code("no marker, retrained", 4'd2);
    for (int p = 0; p < MODULES; p++)
      reg_expect(RX_MAP0 + 12'(4 * p), 32'h3FFF_3FFF, $sformatf("no marker, retrained: RX_MAP%0d", p));
    start_traffic(100);
    cycles(300);
    drain(3000);
  endtask

  // Lanes of the dies_after_placing cases: lane 29 of partition 1 (half 0, position 29) sends no valid, and lane 63
  // of partition 2 (half 1, position 4) arrives DESKEW_DEPTH - 1 cycles after every other lane with its gap after
  // word 3
  localparam int unsigned SILENT_LANE = PHYS_LANES * 1 + 29;
  localparam int unsigned PLACING_LANE = PHYS_LANES * 2 + 63;
  localparam int unsigned PLACING_GAP = 3;

  // Expect no FIFO error on any lane but the two bad ones, lock on every lane that the maps use, and a marker miss
  // on the silent lane and on no good lane. Whether the placing lane shows a miss depends on whether an alignment
  // ran after it died, so its bit is not checked.
  task automatic check_placing_lanes(input string name, input logic [31:0] maps [4]);
    logic [79:0] fifo;
    logic [79:0] lock;
    logic [79:0] miss;
    logic [15:0] word;
    logic [PHYS_LANES-1:0] used;
    logic [PHYS_LANES-1:0] good;
    logic [PHYS_LANES-1:0] silent;
    logic [PHYS_LANES-1:0] wrong;
    int unsigned failures_before;

    failures_before = failures;
    for (int p = 0; p < MODULES; p++) begin
      for (int k = 0; k < 5; k++) begin
        partition_read(p, RX_FIFO_ERR + k, word);
        fifo[16*k +: 16] = word;
        partition_read(p, RX_LOCK + k, word);
        lock[16*k +: 16] = word;
        partition_read(p, RX_MARK_MISS + k, word);
        miss[16*k +: 16] = word;
      end
      used = '0;
      for (int l = 0; l < DATA_LANES; l++)
        used[logical_to_physical(l, maps[p][13:0], maps[p][29:16])] = 1'b1;
      good = '1;
      silent = '0;
      if (SILENT_LANE / PHYS_LANES == p) begin
        good[SILENT_LANE % PHYS_LANES] = 1'b0;
        silent[SILENT_LANE % PHYS_LANES] = 1'b1;
      end
      if (PLACING_LANE / PHYS_LANES == p)
        good[PLACING_LANE % PHYS_LANES] = 1'b0;

      checks++;
      wrong = fifo[PHYS_LANES-1:0] & good;
      if (wrong != 0)
        fail($sformatf("%s: partition %0d RX_FIFO_ERR set on good lanes, %0d of them from lane %0d (RX_FIFO_ERR %04h %04h %04h %04h %04h)",
                       name, p, $countones(wrong), lowest_lane(wrong), fifo[15:0], fifo[31:16], fifo[47:32],
                       fifo[63:48], fifo[79:64]));
      checks++;
      if ((miss[PHYS_LANES-1:0] & (good | silent)) != silent)
        fail($sformatf("%s: partition %0d RX_MARK_MISS %04h %04h %04h %04h %04h, expected the silent lane alone among the lanes checked",
                       name, p, miss[15:0], miss[31:16], miss[47:32], miss[63:48], miss[79:64]));
      checks++;
      wrong = used & ~lock[PHYS_LANES-1:0];
      if (wrong != 0)
        fail($sformatf("%s: partition %0d RX_LOCK clear on lanes that the maps use, %0d of them from lane %0d (RX_LOCK %04h %04h %04h %04h %04h)",
                       name, p, $countones(wrong), lowest_lane(wrong), lock[15:0], lock[31:16], lock[47:32],
                       lock[63:48], lock[79:64]));
    end
    if (failures == failures_before)
      note($sformatf("%s: no FIFO error on a good lane, every lane that the maps use locked, a marker miss on the silent lane",
                     name));
  endtask

  // Train from the core reset with every lane to the DUT at one delay and its gap right after the marker word, the
  // silent lane without valid and the placing lane late. The silent lane caps the first decision, so the trainer
  // aligns again without it, and the placing lane's own marker places that second decision. The placing lane then
  // dies delay cycles after STATUS first reads the second CHECK. Both lanes must be mapped out, and every flit must
  // reach the fabric at most 6 cycles after the last good lane's word.
  task automatic dies_after_placing_case(input int unsigned delay);
    string name;
    logic [31:0] maps [4];
    logic [31:0] status;

    name = $sformatf("lane 63 of partition 2 places the second decision and dies %0d cycles into its check", delay);
    note($sformatf("case: %s", name));
    for (int lane = 0; lane < LINK_LANES; lane++) begin
      channel.revive_lane(1, lane);
      channel.set_delay(1, lane, BESIDE_DELAY);
      channel.set_gap_point(1, lane, 0);
    end
    channel.kill_lane(1, SILENT_LANE, 1'b1);
    channel.set_delay(1, PLACING_LANE, BESIDE_LATE_DELAY);
    channel.set_gap_point(1, PLACING_LANE, PLACING_GAP);

    // Train from the core reset
    forget_in_flight();
    dut_params = 0;
    dut_last_param = '0;
    leave_edge();
    reset_all();
    follow_dying_lane(name, PLACING_LANE, 4'd4, 2, delay, 0, status);

    // Give the dead lane the base delay and no gap shift, so that the RX latency is measured from the last good lane
    channel.set_delay(1, PLACING_LANE, BESIDE_DELAY);
    channel.set_gap_point(1, PLACING_LANE, 0);

    checks++;
    if (status[3:0] != 4'd9 || !status[STATUS_LINK_UP] || status[STATUS_TRAIN_FAIL] || status[11:8] != 4'd0)
      fail($sformatf("%s: STATUS %08h, TRAIN_STATE %0d, LINK_UP %0d, TRAIN_FAIL %0d, FAIL_CODE %0d, expected UP and no failure",
                     name, status, status[3:0], status[STATUS_LINK_UP], status[STATUS_TRAIN_FAIL], status[11:8]));
    note($sformatf("%s: %0d trainings started (PARAM)", name, dut_params));

    // Maps and lane registers
    for (int p = 0; p < MODULES; p++)
      maps[p] = 32'h3FFF_3FFF;
    maps[1] = map_word(map_from_bad(physical_position(29), NO_LANE), MAP_IDENTITY);
    maps[2] = map_word(MAP_IDENTITY, map_from_bad(physical_position(63), NO_LANE));
    for (int p = 0; p < MODULES; p++)
      reg_expect(RX_MAP0 + 12'(4 * p), maps[p], $sformatf("%s: RX_MAP%0d", name, p));
    check_placing_lanes(name, maps);
    if (status[3:0] != 4'd9)
      return;
    partition_expect(1, RX_LANE_ON + 1, 16'h0, 16'h2000, {name, ": RX_LANE_ON of the silent lane"});
    partition_expect(2, RX_LANE_ON + 3, 16'h0, 16'h8000, {name, ": RX_LANE_ON of the dead placing lane"});

    // Traffic, long enough to cover the link's whole read schedule many times
    wait_link_up(20000);
    if (far_link_up !== 1'b1)
      return;
    gated_traffic(name, 3000);
  endtask

  // A lane that places the last alignment's decision with its own marker and dies before that alignment's check, at
  // three points of the check
  task automatic test_dies_after_placing();
    int unsigned to_far [4] = '{3, 3, 3, 3};
    int unsigned to_dut [4] = '{BESIDE_DELAY, BESIDE_DELAY, BESIDE_DELAY, BESIDE_DELAY};

    watchdog_cycles = 80000;
    set_delays(to_far, to_dut, 1'b0);
    dies_after_placing_case(20);
    dies_after_placing_case(120);
    dies_after_placing_case(220);
  endtask

endmodule
