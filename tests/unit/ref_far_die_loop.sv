// Far-die model against itself

`timescale 1ns/1ps

module ref_far_die_loop;

  import d2d_pkg::*;
  import d2d_ref_pkg::*;

  localparam int LANES = 272;
  localparam int HISTORY = 32;

  string test_name;
  int seed;
  int failures;
  longint unsigned cycle;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Two dies, index 0 and 1

  logic [2175:0] tx_data [2];
  logic [271:0] tx_valid [2];
  logic [2175:0] rx_data [2];
  logic [271:0] rx_valid [2];
  logic [271:0][3:0] rx_delay [2];
  logic [31:0] sb_tx_data [2];
  logic sb_tx_valid [2];
  logic [31:0] sb_rx_data [2];
  logic sb_rx_valid [2];
  logic [2047:0] src_flit [2];
  logic src_valid [2];
  logic src_ready [2];
  logic [2047:0] snk_flit [2];
  logic snk_valid [2];
  logic [15:0] start_lwc [2];
  logic corrupt_first_marker [2];
  logic withhold_ack [2];
  logic [3:0] drop_nak_count [2];
  logic drop_map_ack [2];
  logic [8:0] bad_rx_lane [2];
  logic bad_rx_lane_valid [2];
  logic link_up [2];
  logic [15:0] replays [2];
  logic [15:0] naks_sent [2];
  logic [15:0] naks_rcvd [2];
  logic [15:0] crc_errors [2];
  logic [31:0] flits_sent [2];
  logic [31:0] flits_rcvd [2];

  d2d_far_die die0 (
    .clk (clk), .rst_n (rst_n),
    .tx_data (tx_data[0]), .tx_valid (tx_valid[0]), .rx_data (rx_data[0]), .rx_valid (rx_valid[0]),
    .rx_delay (rx_delay[0]),
    .sb_tx_data (sb_tx_data[0]), .sb_tx_valid (sb_tx_valid[0]), .sb_tx_ready (1'b1),
    .sb_rx_data (sb_rx_data[0]), .sb_rx_valid (sb_rx_valid[0]),
    .src_flit (src_flit[0]), .src_valid (src_valid[0]), .src_ready (src_ready[0]),
    .snk_flit (snk_flit[0]), .snk_valid (snk_valid[0]),
    .start_lwc (start_lwc[0]), .corrupt_first_marker (corrupt_first_marker[0]), .withhold_ack (withhold_ack[0]),
    .drop_nak_count (drop_nak_count[0]), .drop_map_ack (drop_map_ack[0]), .bad_rx_lane (bad_rx_lane[0]),
    .bad_rx_lane_valid (bad_rx_lane_valid[0]), .link_enable (1'b1),
    .link_up (link_up[0]), .replays (replays[0]), .naks_sent (naks_sent[0]), .naks_rcvd (naks_rcvd[0]),
    .crc_errors (crc_errors[0]), .flits_sent (flits_sent[0]), .flits_rcvd (flits_rcvd[0])
  );

  d2d_far_die die1 (
    .clk (clk), .rst_n (rst_n),
    .tx_data (tx_data[1]), .tx_valid (tx_valid[1]), .rx_data (rx_data[1]), .rx_valid (rx_valid[1]),
    .rx_delay (rx_delay[1]),
    .sb_tx_data (sb_tx_data[1]), .sb_tx_valid (sb_tx_valid[1]), .sb_tx_ready (1'b1),
    .sb_rx_data (sb_rx_data[1]), .sb_rx_valid (sb_rx_valid[1]),
    .src_flit (src_flit[1]), .src_valid (src_valid[1]), .src_ready (src_ready[1]),
    .snk_flit (snk_flit[1]), .snk_valid (snk_valid[1]),
    .start_lwc (start_lwc[1]), .corrupt_first_marker (corrupt_first_marker[1]), .withhold_ack (withhold_ack[1]),
    .drop_nak_count (drop_nak_count[1]), .drop_map_ack (drop_map_ack[1]), .bad_rx_lane (bad_rx_lane[1]),
    .bad_rx_lane_valid (bad_rx_lane_valid[1]), .link_enable (1'b1),
    .link_up (link_up[1]), .replays (replays[1]), .naks_sent (naks_sent[1]), .naks_rcvd (naks_rcvd[1]),
    .crc_errors (crc_errors[1]), .flits_sent (flits_sent[1]), .flits_rcvd (flits_rcvd[1])
  );

  // ---------------------------------------------------------------------------
  // Channel: lane delays, errors and dead lanes toward each die, fixed sideband latency

  int unsigned delay [2][LANES];
  int unsigned error_words [2][LANES];
  bit dead [2][LANES];
  logic [7:0] history_data [2][HISTORY][LANES];
  logic history_valid [2][HISTORY][LANES];
  int write_pointer;
  logic [31:0] sideband_queue [2][$];
  longint unsigned sideband_due [2][$];
  bit drop_map_req [2];
  bit sideband_second [2];
  bit sideband_dropping [2];

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      rx_delay[0][lane] = 4'(delay[0][lane]);
      rx_delay[1][lane] = 4'(delay[1][lane]);
    end

  always @(posedge clk) begin
    int slot;
    logic [7:0] word;
    logic [2175:0] next_data;
    logic [271:0] next_valid;
    cycle <= cycle + 1;

    // store the words toward each die, from the other one
    for (int to = 0; to < 2; to++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        word = tx_data[1 - to][8*lane +: 8];
        if (tx_valid[1 - to][lane] && error_words[to][lane] != 0) begin
          word = word ^ 8'h21;
          error_words[to][lane]--;
        end
        history_data[to][write_pointer][lane] = word;
        history_valid[to][write_pointer][lane] = tx_valid[1 - to][lane];
      end
    end

    // present each lane after its delay, one whole bus per assignment to keep the simulator fast
    for (int to = 0; to < 2; to++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        slot = (write_pointer + HISTORY + 1 - int'(delay[to][lane])) % HISTORY;
        next_valid[lane] = history_valid[to][slot][lane];
        next_data[8*lane +: 8] = dead[to][lane] ? 8'($urandom) : history_data[to][slot][lane];
      end
      rx_valid[to] <= next_valid;
      rx_data[to] <= next_data;
    end
    write_pointer = (write_pointer + 1) % HISTORY;

    // Pass the sideband with a latency of 4. A message's two words come in consecutive cycles, so the first
    // word names the opcode of a MAP_REQ to lose.
    for (int to = 0; to < 2; to++) begin
      if (sb_tx_valid[1 - to]) begin
        if (!sideband_second[to]) begin
          sideband_dropping[to] = drop_map_req[to] && sb_tx_data[1 - to][31:24] == SB_MAP_REQ;
          if (sideband_dropping[to]) begin
            drop_map_req[to] = 1'b0;
            $display("ref_far_die_loop: MAP_REQ toward die %0d lost", to);
          end
        end
        if (!sideband_dropping[to]) begin
          sideband_queue[to].push_back(sb_tx_data[1 - to]);
          sideband_due[to].push_back(cycle + 4);
        end
        sideband_second[to] = !sideband_second[to];
      end
      sb_rx_valid[to] <= 1'b0;
      if (sideband_due[to].size() != 0 && sideband_due[to][0] <= cycle) begin
        sb_rx_data[to] <= sideband_queue[to].pop_front();
        void'(sideband_due[to].pop_front());
        sb_rx_valid[to] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic: each die's source is numbered, each sink must see the other's flits in order, once

  bit traffic_on [2];
  int unsigned sent [2];
  int unsigned received [2];

  function automatic flit_t numbered_flit(int from, int unsigned number);
    flit_t flit;
    for (int j = 0; j < FLIT_BYTES / 4; j++)
      flit[32*j +: 32] = {8'(from), 24'(number)} ^ (32'(j) * 32'h9E37_79B9);
    return flit_payload(flit);
  endfunction

  // present the next number, which moves on after each accept
  always @(posedge clk) begin
    for (int from = 0; from < 2; from++) begin
      if (src_valid[from] && src_ready[from])
        sent[from]++;
      src_valid[from] <= traffic_on[from] && rst_n;
      src_flit[from] <= numbered_flit(from, sent[from]);
    end
  end

  always @(posedge clk) begin
    for (int to = 0; to < 2; to++) begin
      if (snk_valid[to]) begin
        if (snk_flit[to] !== numbered_flit(1 - to, received[to])) begin
          $display("ref_far_die_loop: die %0d received a wrong flit at number %0d", to, received[to]);
          failures++;
        end
        received[to]++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_link_up(int limit);
    int waited = 0;
    while (!(link_up[0] && link_up[1]) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(link_up[0] && link_up[1])) begin
      $display("ref_far_die_loop: link not up after %0d cycles", limit);
      failures++;
    end else begin
      $display("ref_far_die_loop: link up at cycle %0d", cycle);
    end
  endtask

  task automatic expect_true(string name, bit condition);
    if (!condition) begin
      $display("ref_far_die_loop: %s FAILED", name);
      failures++;
    end else begin
      $display("ref_far_die_loop: %s ok", name);
    end
  endtask

  // Stop the sources and wait until every flit has arrived
  task automatic drain_traffic();
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    wait_cycles(3000);
    $display("ref_far_die_loop: sent %0d and %0d, received %0d and %0d", sent[0], sent[1], received[1], received[0]);
    expect_true("every flit delivered once, in order", received[1] == sent[0] && received[0] == sent[1]);
  endtask

  initial begin
    int unsigned moved;

    failures = 0;
    cycle = 0;
    write_pointer = 0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("ref_far_die_loop: test %s, seed %0d", test_name, seed);

    // set skewed lanes and quiet knobs
    for (int to = 0; to < 2; to++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        delay[to][lane] = 1 + $urandom_range(0, 3) + ((lane / 68 == 2) ? 2 : 0);
        error_words[to][lane] = 0;
        dead[to][lane] = 1'b0;
      end
      start_lwc[to] = '0;
      corrupt_first_marker[to] = 1'b0;
      withhold_ack[to] = 1'b0;
      drop_nak_count[to] = '0;
      drop_map_ack[to] = 1'b0;
      bad_rx_lane[to] = '0;
      bad_rx_lane_valid[to] = 1'b0;
      drop_map_req[to] = 1'b0;
      sideband_second[to] = 1'b0;
      sideband_dropping[to] = 1'b0;
      traffic_on[to] = 1'b0;
      sent[to] = 0;
      received[to] = 0;
      src_valid[to] = 1'b0;
    end

    // apply test settings before training
    if (test_name == "marker") begin
      start_lwc[1] = 16'd3000;
      corrupt_first_marker[1] = 1'b1;
      start_lwc[0] = 16'd77;
    end
    if (test_name == "dead_at_training") begin
      dead[1][5] = 1'b1;
      dead[1][68 * 3 + 40] = 1'b1;
      dead[0][33] = 1'b1;
    end
    if (test_name == "map_ack")
      drop_map_ack[0] = 1'b1;

    rst_n = 1'b0;
    wait_cycles(5);
    rst_n = 1'b1;

    // let only die 1 echo mailbox messages
    die1.mailbox_echo = 1'b1;
    wait_link_up(40000);

    // Break the link on purpose with +fault=1: die 1 takes a new RX map without a commit
    if ($test$plusargs("fault=1")) begin
      die1.rx_map[0][0] = map_from_bad(3, 127);
      die1.update_lane_tables();
      $display("ref_far_die_loop: fault injected, die 1 RX map changed without a commit");
    end

    // run saturated traffic both ways and measure a window
    traffic_on[0] = 1'b1;
    traffic_on[1] = 1'b1;
    wait_cycles(200);
    moved = received[1];
    wait_cycles(1700);
    $display("ref_far_die_loop: %0d flits in 1700 cycles", received[1] - moved);
    expect_true("throughput of 1,600 flits per 1,700 cycles", received[1] - moved >= 1590);

    if (test_name == "errors") begin
      for (int k = 0; k < 6; k++) begin
        error_words[k % 2][$urandom_range(0, LANES - 1)] = 1;
        wait_cycles(300 + $urandom_range(0, 200));
      end
      wait_cycles(2000);
      expect_true("replays seen", replays[0] != 0 && replays[1] != 0);
    end

    if (test_name == "lost_nak") begin
      drop_nak_count[1] = 4'd1;
      wait_cycles(10);
      error_words[1][110] = 1;
      wait_cycles(3000);
      expect_true("NAK lost, then resent", naks_sent[1] >= 1 && replays[0] >= 1);
    end

    if (test_name == "repair") begin
      dead[1][68 + 20] = 1'b1;
      wait_cycles(50);
      bad_rx_lane[1] = 9'(68 + 20);
      bad_rx_lane_valid[1] = 1'b1;
      wait_cycles(2);
      bad_rx_lane_valid[1] = 1'b0;
      wait_cycles(14000);
      expect_true("die 1 committed its repair", die1.count_commits >= 2);
      moved = received[1];
      wait_cycles(1700);
      expect_true("full rate after the repair", received[1] - moved >= 1590);
    end

    // lose die 1's first MAP_REQ of a repair, so its attempt must end at the margin
    if (test_name == "commit_deadline") begin
      dead[1][68 + 20] = 1'b1;
      drop_map_req[0] = 1'b1;
      wait_cycles(50);
      bad_rx_lane[1] = 9'(68 + 20);
      bad_rx_lane_valid[1] = 1'b1;
      wait_cycles(2);
      bad_rx_lane_valid[1] = 1'b0;
      wait_cycles(14000);
      expect_true("MAP_REQ lost", !drop_map_req[0]);
      expect_true("attempt ended at the margin", die1.count_commit_deadlines == 1);
      expect_true("no MAP_REQ resent", die1.count_map_resends == 0);
      expect_true("die 1 committed its repair", die1.count_commits >= 2);
      expect_true("die 0 TX map follows", die0.tx_map[1][0] == map_from_bad(20, 127) &&
                                          die1.rx_map[1][0] == map_from_bad(20, 127));
      moved = received[1];
      wait_cycles(1700);
      expect_true("full rate after the repair", received[1] - moved >= 1590);
    end

    if (test_name == "repair_mirrored") begin
      dead[1][68 * 2 + 50] = 1'b1;
      dead[1][68 * 2 + 33] = 1'b1;
      wait_cycles(50);
      bad_rx_lane[1] = 9'(68 * 2 + 50);
      bad_rx_lane_valid[1] = 1'b1;
      wait_cycles(2);
      bad_rx_lane_valid[1] = 1'b0;
      wait_cycles(14000);
      bad_rx_lane[1] = 9'(68 * 2 + 33);
      bad_rx_lane_valid[1] = 1'b1;
      wait_cycles(2);
      bad_rx_lane_valid[1] = 1'b0;
      wait_cycles(14000);
      expect_true("die 1 committed both repairs", die1.count_commits >= 3);
      expect_true("half 1 map of partition 2", die1.rx_map[2][1] == map_from_bad(17, 127));
      expect_true("half 0 map of partition 2", die1.rx_map[2][0] == map_from_bad(33, 127));
      expect_true("die 0 TX map follows", die0.tx_map[2][1] == map_from_bad(17, 127) &&
                                          die0.tx_map[2][0] == map_from_bad(33, 127));
      moved = received[1];
      wait_cycles(1700);
      expect_true("full rate after the repairs", received[1] - moved >= 1590);
    end

    if (test_name == "lost_naks") begin
      for (int k = 0; k < 2; k++) begin
        drop_nak_count[1] = drop_nak_count[1] + 4'd1;
        wait_cycles(10);
        error_words[1][120] = 1;
        wait_cycles(2500);
      end
      expect_true("two NAKs lost, then resent", naks_sent[1] == 2 && replays[0] == 2);
    end

    if (test_name == "mailbox") begin
      logic [31:0] words [$];
      for (int a = 0; a < 5; a++)
        words.push_back(32'hA5A5_0000 + 32'(a));
      die0.send_mailbox(words);
      wait_cycles(1000);
      expect_true("die 1 received the mailbox", die1.mailbox_messages == 1 && die1.mailbox_last.size() == 5);
      expect_true("die 0 received the echo", die0.mailbox_messages == 1 && die0.mailbox_last == words);
    end

    if (test_name == "withhold") begin
      withhold_ack[1] = 1'b1;
      wait_cycles(1500);
      expect_true("window stops at 64 unacknowledged", die0.unacked() <= RETRY_WINDOW);
      withhold_ack[1] = 1'b0;
      wait_cycles(2000);
    end

    if (test_name == "map_ack")
      expect_true("lost MAP_ACK ends an attempt at the margin, not resent",
                  die1.count_commit_deadlines >= 1 && die1.count_map_resends == 0);

    if (test_name == "retrain") begin
      die1.restart_training("test");
      wait_cycles(100);
      wait_link_up(40000);
      wait_cycles(1000);
    end

    drain_traffic();
    $display("ref_far_die_loop: replays %0d %0d, NAKs sent %0d %0d, CRC errors %0d %0d", replays[0], replays[1],
             naks_sent[0], naks_sent[1], crc_errors[0], crc_errors[1]);
    if (test_name == "traffic" || test_name == "marker")
      expect_true("no CRC error on a clean channel", crc_errors[0] == 0 && crc_errors[1] == 0);

    if (failures == 0) begin
      $display("ref_far_die_loop: PASS");
    end else begin
      $display("ref_far_die_loop: FAIL, %0d failures", failures);
      $error("ref_far_die_loop failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("ref_far_die_loop: FAIL, watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
