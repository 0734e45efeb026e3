// Far-die link partner

`timescale 1ns/1ps

module d2d_far_die
  import d2d_pkg::*;
  import d2d_ref_pkg::*;
#(
  parameter int REPLAY_TIMEOUT = 1024,
  parameter int NAK_TIMEOUT = 512,
  parameter int HOLDOFF = 128
) (
  input  logic              clk,
  input  logic              rst_n,

  // lanes
  output logic [2175:0]     tx_data,
  output logic [271:0]      tx_valid,
  input  logic [2175:0]     rx_data,
  input  logic [271:0]      rx_valid,
  input  logic [271:0][3:0] rx_delay,

  // sideband
  output logic [31:0]       sb_tx_data,
  output logic              sb_tx_valid,
  input  logic              sb_tx_ready,
  input  logic [31:0]       sb_rx_data,
  input  logic              sb_rx_valid,

  // flits to the DUT
  input  logic [2047:0]     src_flit,
  input  logic              src_valid,
  output logic              src_ready,

  // flits from the DUT
  output logic [2047:0]     snk_flit,
  output logic              snk_valid,

  // knobs
  input  logic [15:0]       start_lwc,
  input  logic              corrupt_first_marker,
  input  logic              corrupt_last_pattern,
  input  logic              withhold_ack,
  input  logic [3:0]        drop_nak_count,
  input  logic              drop_map_ack,
  input  logic              stale_commit_done,
  input  logic [8:0]        bad_rx_lane,
  input  logic              bad_rx_lane_valid,
  input  logic              link_enable,

  // status
  output logic              link_up,
  output logic [15:0]       replays,
  output logic [15:0]       naks_sent,
  output logic [15:0]       naks_rcvd,
  output logic [15:0]       crc_errors,
  output logic [31:0]       flits_sent,
  output logic [31:0]       flits_rcvd
);

  localparam int HISTORY = 16;
  localparam int LOCK_WORDS = 256;
  localparam int COMMIT_ATTEMPTS = 4;
  localparam int STEP_WATCHDOG = 65536;
  localparam int SB_PAIR_TIMEOUT = 64;
  localparam int STALE_GAP = 512;

  typedef enum int {
    TRAIN_IDLE,
    TRAIN_PARAM,
    TRAIN_PATTERN,
    TRAIN_ALIGN,
    TRAIN_CHECK,
    TRAIN_COMMIT,
    TRAIN_READY,
    TRAIN_START,
    TRAIN_UP,
    TRAIN_FAIL
  } train_state_t;

  typedef enum int {
    REPAIR_NONE,
    REPAIR_SPARES,
    REPAIR_LOCK,
    REPAIR_COMMIT
  } repair_state_t;

  typedef enum int {
    COMMIT_IDLE,
    COMMIT_REQUESTS,
    COMMIT_SWITCH,
    COMMIT_STALE,
    COMMIT_STALE_WAIT,
    COMMIT_CONFIRM,
    COMMIT_DONE,
    COMMIT_FAILED
  } commit_state_t;

  typedef struct {
    logic [63:0] message;
    bit from_trainer;
  } request_t;

  // ---------------------------------------------------------------------------
  // State

  // Drop the flit handshakes as soon as the reset asserts, because the testbench resets this die between clock
  // edges and counts the flits in flight at that moment. A flit delivered at the last rising edge is acknowledged in
  // the word of that edge when there is one, so the testbench takes it itself when it resets this die alone.
  logic source_ready;
  logic sink_valid;

  assign src_ready = source_ready && rst_n;
  assign snk_valid = sink_valid && rst_n;

  // lane maps, per module and half
  half_map_t tx_map [MODULES][2];
  half_map_t rx_map [MODULES][2];
  int tx_lane_of [MODULES][DATA_LANES];
  int rx_lane_of [MODULES][DATA_LANES];
  bit rx_lane_used [LINK_LANES];
  bit tx_lane_on [LINK_LANES];

  // pending map switches at an agreed word
  half_map_t tx_map_pending [MODULES][2];
  half_map_t rx_map_pending [MODULES][2];
  bit tx_switch_armed;
  bit rx_switch_armed;
  logic [15:0] tx_switch_w;
  logic [15:0] rx_switch_w;

  // training pattern of every position, and the position of every lane
  logic [7:0] pattern_table [PHYS_LANES][256];
  int lane_position [LINK_LANES];
  flit_t idle_flit;

  // transmit word schedule
  bit tx_running;
  bit tx_training;
  bit tx_flits_armed;
  bit tx_gap_next;
  logic [15:0] tx_lwc;
  logic [15:0] tx_flit_w;
  bit first_marker_pending;
  bit flits_up;

  // receive deskew, word count and lane checks
  logic [2175:0] rx_history_data [HISTORY];
  logic [271:0] rx_history_valid [HISTORY];
  int rx_history_pointer;
  logic [2175:0] rx_word_data;
  logic [271:0] rx_word_valid;
  bit rx_aligned;
  bit rx_marker_seen;
  bit rx_flits_on;
  bit rx_flits_armed;
  logic [15:0] rx_lwc;
  logic [15:0] rx_flit_w;
  int rx_lane_errors [LINK_LANES];
  int rx_lane_clean [LINK_LANES];
  int rx_realigns;

  // bad receive lanes, reported by the bench or found at training
  bit rx_lane_reported [LINK_LANES];
  bit rx_lane_bad [LINK_LANES];

  // transmitter retry state
  flit_t source_queue [$];
  flit_t retry_buffer [RETRY_WINDOW];
  logic [7:0] tx_seq;
  logic [7:0] last_ack;
  bit replaying;
  logic [7:0] replay_next;
  logic [7:0] replay_end;
  logic [7:0] replay_start_ack;
  int holdoff_count;
  int replay_timer;

  // sequence state lost by a reset, this die's own flag and the far die's, latched until the next clear
  bit seq_lost;
  bit far_seq_lost;

  // transmitter held after a TX map switch under traffic, until COMMIT_DONE names its word
  bit tx_hold;
  logic [15:0] tx_hold_word;
  int tx_hold_timer;

  // receiver retry state
  logic [7:0] rx_expected;
  bit nak_wait;
  bit nak_pending;
  bit nak_timer_running;
  int nak_timer;
  int naks_to_drop;
  logic [3:0] drop_nak_count_seen;
  int header_errors_to_send;

  // sideband transmitter and request slot
  logic [63:0] response_queue [$];
  request_t trainer_requests [$];
  request_t mailbox_requests [$];
  request_t request;
  bit request_in_flight;
  bit request_send_due;
  int request_timer;
  bit request_sent_once;
  logic [3:0] next_tag;
  logic [63:0] sb_tx_message;
  bit sb_tx_second;

  // sideband receiver and responder memory
  logic [31:0] sb_rx_first;
  bit sb_rx_holding;
  int sb_rx_age;
  bit responder_memory_valid;
  logic [7:0] responder_opcode;
  logic [3:0] responder_tag;
  logic [63:0] responder_response;
  bit map_ack_drop_armed;
  logic drop_map_ack_seen;

  // trainer
  train_state_t train_state;
  int train_timer;
  int step_timer;
  bit far_param_seen;
  bit own_answer_waiting;
  bit far_train_seen;
  bit far_rx_ready_seen;
  bit trainer_answer_valid;
  logic [63:0] trainer_answer;
  bit own_answered;
  bit align_started;
  logic link_enable_seen;

  // The DUT's PARAM exchange as this die sees it, for the check of WAITING in the DUT's answers. The counts run
  // over resets of this die, because the DUT keeps an answer that it received before such a reset. An answer
  // queued at a reset is never sent, so it is taken off the count of those queued.
  int unsigned param_answers_queued;
  int unsigned param_answers_sent;
  int unsigned far_param_answer;
  logic [63:0] far_param_message;
  int unsigned param_sent_after;
  int unsigned count_waiting_errors;
  string waiting_error;

  // commit of RX maps at one word
  commit_state_t commit_state;
  half_map_t commit_maps [MODULES][2];
  logic [15:0] commit_w;
  int commit_half;
  int commit_attempt;
  logic [15:0] failed_words [$];
  logic [15:0] stale_words [$];
  int stale_timer;

  // Wrong words that the testbench adds to the stale list, W xor a mask and W less a distance, and whether the
  // COMMIT_DONE with W is never sent. The testbench sets them by reference.
  logic [15:0] stale_xor [$];
  logic [15:0] stale_minus [$];
  bit stale_only;

  // Keep the TX word count over a retraining instead of starting again at start_lwc, which a far die may do. The
  // testbench sets it by reference.
  bit keep_tx_lwc;

  // Protocol version of this die's answers to the DUT's PARAM. Its own PARAM keeps PROTOCOL_VERSION. The testbench
  // sets it by reference.
  logic [7:0] answer_version = PROTOCOL_VERSION;

  // repair under traffic
  repair_state_t repair_state;
  int repair_partition;
  int repair_timer;
  logic bad_rx_lane_valid_seen;
  int repair_queue [$];

  // mailboxes, reached by the testbench through the tasks below
  logic [31:0] mailbox_rx [256];
  logic [31:0] mailbox_last [$];
  int unsigned mailbox_messages;
  int unsigned mailbox_sent;
  bit mailbox_echo;
  bit mailbox_busy;

  // what the testbench watches: TX map switches, and the raw header lanes of every received flit word
  int unsigned tx_switches;
  logic [15:0] tx_switch_word;
  bit tx_switch_under_traffic;
  int unsigned rx_flit_words;
  logic [15:0] rx_flit_lwc;
  logic [31:0] rx_raw_header;

  // trace of sideband messages and trainer states, with +far_die_trace
  bit trace;
  longint unsigned cycle;

  // counters
  int unsigned count_replays;
  int unsigned count_naks_sent;
  int unsigned count_naks_rcvd;
  int unsigned count_crc_errors;
  int unsigned count_flits_sent;
  int unsigned count_flits_rcvd;
  int unsigned count_sb_crc;
  int unsigned count_sb_unexpected;
  int unsigned count_trainings;
  int unsigned count_exchanges;
  int unsigned count_commits;
  int unsigned count_commit_deadlines;
  int unsigned count_map_resends;
  int unsigned count_seq_clears;
  int unsigned count_seq_discards;
  int unsigned count_holds;
  int unsigned count_hold_timeouts;
  int unsigned count_commit_done_sent;
  int unsigned count_stale_done_sent;
  int unsigned count_stale_done_answered;

  // ---------------------------------------------------------------------------
  // Lane layer

  function automatic int lane_index(int module_index, int physical);
    return PHYS_LANES * module_index + physical;
  endfunction

  // Rebuild the logical-to-physical tables from the active maps
  task automatic update_lane_tables();
    for (int l = 0; l < LINK_LANES; l++)
      rx_lane_used[l] = 1'b0;
    for (int m = 0; m < MODULES; m++) begin
      // Keep the lane loops rolled, because unrolled copies of the map functions take minutes to compile.
      /*verilator unroll_disable*/
      for (int l = 0; l < DATA_LANES; l++) begin
        tx_lane_of[m][l] = lane_index(m, logical_to_physical(l, tx_map[m][0], tx_map[m][1]));
        rx_lane_of[m][l] = lane_index(m, logical_to_physical(l, rx_map[m][0], rx_map[m][1]));
        rx_lane_used[rx_lane_of[m][l]] = 1'b1;
      end
    end
  endtask

  task automatic build_pattern_table();
    logic [22:0] state;
    logic [30:0] step;
    for (int p = 0; p < PHYS_LANES; p++) begin
      state = prbs23_seed(p);
      pattern_table[p][0] = MARKER_BYTE;
      pattern_table[p][1] = '0;
      for (int index = 2; index < 256; index++) begin
        step = prbs23_step_byte(state);
        state = step[22:0];
        pattern_table[p][index] = step[30:23];
      end
    end
  endtask

  function automatic logic [7:0] pattern_byte(int lane, logic [15:0] lwc);
    if (lwc[7:0] == 8'd1)
      return lwc[15:8];
    return pattern_table[lane_position[lane]][lwc[7:0]];
  endfunction

  // ---------------------------------------------------------------------------
  // Flit CRC by table

  // The model's CRC runs bit by bit, and at a flit word each way per cycle it took about a tenth of the bench's
  // run time. The CRC is linear, so a byte table and a term per header bit, both taken from the model's own
  // functions, give the model's results.
  logic [31:0] crc_table [256];
  logic [31:0] header_terms [32];

  task automatic build_crc_tables();
    for (int value = 0; value < 256; value++)
      crc_table[value] = crc32_byte(32'h0, 8'(value));
    for (int b = 0; b < 32; b++)
      header_terms[b] = header_crc_term(32'h1 << b);
  endtask

  function automatic logic [31:0] table_flit_crc(flit_t flit);
    logic [31:0] crc;
    flit = flit_crc_view(flit);
    crc = CRC32_INIT;
    /*verilator unroll_disable*/
    for (int j = 0; j < FLIT_BYTES; j++)
      crc = {crc[23:0], 8'h00} ^ crc_table[crc[31:24] ^ flit[8*j +: 8]];
    return crc;
  endfunction

  function automatic logic [31:0] table_header_term(logic [31:0] header);
    logic [31:0] term;
    term = '0;
    for (int b = 12; b < 32; b++)
      if (header[b])
        term ^= header_terms[b];
    return term;
  endfunction

  // The model's flit_build_data, flit_set_ack and flit_crc_good on the tables
  function automatic flit_t table_build_data(flit_t fabric, logic [7:0] seq);
    flit_t flit;
    header_t header;
    flit = flit_payload(fabric);
    header = '0;
    header.kind = FLIT_DATA;
    header.seq = seq;
    flit[31:0] = header;
    flit[2047:2016] = table_flit_crc(flit);
    return flit;
  endfunction

  function automatic flit_t table_set_ack(flit_t flit, logic [7:0] ack, logic ack_valid, logic nak);
    header_t header;
    logic [31:0] old_term;
    header = flit_header(flit);
    old_term = table_header_term(header);
    header.ack = ack;
    header.ack_valid = ack_valid;
    header.nak = nak;
    header.reserved_high = '0;
    header.crc8 = header_crc8(header);
    flit[31:0] = header;
    flit[2047:2016] = flit[2047:2016] ^ old_term ^ table_header_term(header);
    return flit;
  endfunction

  function automatic logic table_crc_good(flit_t flit);
    return table_flit_crc(flit) == flit_crc_field(flit);
  endfunction

  // Undo each lane's channel delay, so every lane shows the word that the DUT sent in one cycle
  task automatic rx_deskew();
    logic [3:0] deepest;
    int slot_of_delay [HISTORY];
    int slot;
    rx_history_pointer = (rx_history_pointer + 1) % HISTORY;
    rx_history_data[rx_history_pointer] = rx_data;
    rx_history_valid[rx_history_pointer] = rx_valid;
    deepest = '0;
    for (int l = 0; l < LINK_LANES; l++)
      if (rx_delay[l] > deepest)
        deepest = rx_delay[l];
    for (int d = 0; d < HISTORY; d++)
      slot_of_delay[d] = (rx_history_pointer + HISTORY - int'(deepest) + d) % HISTORY;
    for (int l = 0; l < LINK_LANES; l++) begin
      slot = slot_of_delay[rx_delay[l]];
      rx_word_data[8*l +: 8] = rx_history_data[slot][8*l +: 8];
      rx_word_valid[l] = rx_history_valid[slot][l];
    end
  endtask

  // Take a word as present when a quarter of all lanes are valid, so a dead lane cannot fake or hide one
  function automatic bit word_present(logic [271:0] valid);
    return $countones(valid) > LINK_LANES / 4;
  endfunction

  // Bitwise majority of physical lanes 0 to 4 of every module
  function automatic logic [7:0] majority_byte(logic [2175:0] data);
    logic [7:0] result;
    int ones;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      ones = 0;
      for (int m = 0; m < MODULES; m++)
        for (int p = 0; p < 5; p++)
          ones += int'(data[8 * lane_index(m, p) + k]);
      result[k] = ones > 10;
    end
    return result;
  endfunction

  // Check one lane against the pattern at the RX word count
  task automatic rx_check_lane(int lane);
    if (rx_word_valid[lane] && rx_word_data[8*lane +: 8] == pattern_byte(lane, rx_lwc)) begin
      rx_lane_clean[lane]++;
    end else begin
      rx_lane_errors[lane]++;
      rx_lane_clean[lane] = 0;
    end
  endtask

  // Align on the marker, reload lwc[15:8] at every marker and check every lane
  task automatic rx_training_word();
    logic [7:0] high_byte;
    if (!rx_aligned) begin
      if (rx_marker_seen) begin
        rx_lwc = {majority_byte(rx_word_data), 8'h01};
        rx_aligned = 1'b1;
        for (int l = 0; l < LINK_LANES; l++) begin
          rx_lane_errors[l] = 0;
          rx_lane_clean[l] = 0;
        end
      end
      rx_marker_seen = majority_byte(rx_word_data) == MARKER_BYTE;
      return;
    end
    if (rx_lwc[7:0] == 8'd1) begin
      high_byte = majority_byte(rx_word_data);
      if (high_byte != rx_lwc[15:8]) begin
        rx_lwc[15:8] = high_byte;
        rx_realigns++;
      end
    end
    for (int l = 0; l < LINK_LANES; l++)
      rx_check_lane(l);
  endtask

  // Gather a flit from the lanes through the RX map
  function automatic flit_t rx_gather_flit();
    flit_t flit;
    for (int m = 0; m < MODULES; m++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < DATA_LANES; l++)
        flit[8 * (SLICE_BYTES * m + l) +: 8] = rx_word_data[8 * rx_lane_of[m][l] +: 8];
    end
    return flit;
  endfunction

  // Spread a flit onto the lanes through the TX map, with the pattern on enabled lanes that no logical lane uses
  task automatic tx_spread_flit(flit_t flit, output logic [2175:0] data, output logic [271:0] valid);
    for (int l = 0; l < LINK_LANES; l++) begin
      valid[l] = tx_lane_on[l];
      data[8*l +: 8] = tx_lane_on[l] ? pattern_byte(l, tx_lwc) : 8'h00;
    end
    for (int m = 0; m < MODULES; m++) begin
      /*verilator unroll_disable*/
      for (int l = 0; l < DATA_LANES; l++) begin
        data[8 * tx_lane_of[m][l] +: 8] = flit[8 * (SLICE_BYTES * m + l) +: 8];
        valid[tx_lane_of[m][l]] = 1'b1;
      end
    end
  endtask

  // Flip the last pattern word before the first flit word on every lane but positions 1 to 4, so that the
  // receiver's vote of lwc[15:8] over positions 0 to 4 still holds if that word is the count word
  task automatic tx_pattern_word(output logic [2175:0] data, output logic [271:0] valid);
    for (int l = 0; l < LINK_LANES; l++) begin
      valid[l] = tx_lane_on[l];
      data[8*l +: 8] = tx_lane_on[l] ? pattern_byte(l, tx_lwc) : 8'h00;
      if (tx_lwc[7:0] == 8'd0 && first_marker_pending)
        data[8*l +: 8] = ~MARKER_BYTE;
      if (corrupt_last_pattern && tx_flits_armed && tx_lwc == tx_flit_w - 16'd1 && tx_lane_on[l] &&
          !(lane_position[l] >= 1 && lane_position[l] <= 4))
        data[8*l +: 8] = data[8*l +: 8] ^ 8'h5A;
    end
    if (corrupt_last_pattern && tx_flits_armed && tx_lwc == tx_flit_w - 16'd1)
      $display("far die: last pattern word %0d flipped", tx_lwc);
    if (tx_lwc[7:0] == 8'd0)
      first_marker_pending = 1'b0;
  endtask

  // Switch the maps at the agreed word
  task automatic tx_map_switch_check();
    if (tx_switch_armed && tx_lwc == tx_switch_w) begin
      tx_map = tx_map_pending;
      tx_switch_armed = 1'b0;
      update_lane_tables();
      tx_switches++;
      tx_switch_word = tx_lwc;
      tx_switch_under_traffic = flits_up;
      $display("far die: TX maps switched at word %0d", tx_lwc);

      // hold the transmitter until the initiator confirms its RX switch; a later switch moves the awaited word
      if (flits_up) begin
        if (!tx_hold)
          count_holds++;
        tx_hold = 1'b1;
        tx_hold_word = tx_lwc;
        tx_hold_timer = 0;
        $display("far die: transmitter held from word %0d", tx_lwc);
      end
    end
  endtask

  task automatic rx_map_switch_check();
    if (rx_switch_armed && rx_lwc == rx_switch_w) begin
      rx_map = rx_map_pending;
      rx_switch_armed = 1'b0;
      update_lane_tables();
      $display("far die: RX maps switched at word %0d", rx_lwc);
    end
  endtask

  task automatic disarm_switches();
    tx_switch_armed = 1'b0;
    rx_switch_armed = 1'b0;
    tx_map_pending = tx_map;
    rx_map_pending = rx_map;
  endtask

  // Words from the count to a word W ahead of it, mod 2^16
  function automatic int words_ahead(logic [15:0] word, logic [15:0] count);
    return int'(16'(word - count));
  endfunction

  // ---------------------------------------------------------------------------
  // Flit layer, transmitter

  function automatic int unacked();
    return int'(8'(tx_seq - last_ack - 8'd1));
  endfunction

  task automatic start_replay();
    holdoff_count = HOLDOFF;
    replay_timer = 0;
    replay_start_ack = last_ack;
    if (unacked() == 0) begin
      replaying = 1'b0;
      return;
    end
    replaying = 1'b1;
    replay_next = last_ack + 8'd1;
    replay_end = tx_seq;
    count_replays++;
  endtask

  // Take the ACK fields of a good received header
  task automatic take_ack(header_t header);
    logic [7:0] advance;
    advance = header.ack - last_ack;
    if (int'(advance) > unacked())
      return;
    if (advance != 8'd0) begin
      last_ack = header.ack;
      replay_timer = 0;
    end
    if (!header.nak)
      return;
    count_naks_rcvd++;
    if (tx_hold)
      return;
    if (replaying && holdoff_count > 0 && header.ack == replay_start_ack)
      return;
    start_replay();
  endtask

  // Choose the flit of this word slot: a replayed flit, then a new one, then an idle flit
  task automatic tx_next_flit(output flit_t flit);
    logic [7:0] ack;
    logic ack_valid;
    logic nak;
    logic [31:0] old_term;
    if (tx_hold) begin
      flit = idle_flit;
    end else if (replaying) begin
      flit = retry_buffer[int'(replay_next) % RETRY_WINDOW];
      replay_next++;
      if (replay_next == replay_end)
        replaying = 1'b0;
    end else if (source_queue.size() != 0 && unacked() < RETRY_WINDOW) begin
      flit = table_build_data(source_queue.pop_front(), tx_seq);
      retry_buffer[int'(tx_seq) % RETRY_WINDOW] = flit;
      tx_seq++;
      count_flits_sent++;
    end else begin
      flit = idle_flit;
    end

    // insert the ACK fields and at most one NAK
    ack = rx_expected - 8'd1;
    nak = 1'b0;
    if (nak_pending) begin
      nak_pending = 1'b0;
      nak_timer_running = 1'b1;
      nak_timer = 0;
      if (naks_to_drop > 0) begin
        naks_to_drop--;
        $display("far die: NAK with ACK %0d dropped", ack);
      end else begin
        nak = 1'b1;
        count_naks_sent++;
      end
    end
    ack_valid = rx_flits_on && (nak || !withhold_ack);
    flit = table_set_ack(flit, ack, ack_valid, nak);

    // Spoil the header CRC-8 of a data flit on request. The flit CRC moves with the header term, so only the
    // CRC-8 is bad, and the buffered copy stays clean for the replay.
    if (header_errors_to_send > 0 && flit_header(flit).kind == FLIT_DATA) begin
      header_errors_to_send--;
      old_term = table_header_term(flit[31:0]);
      flit[31:24] = ~flit[31:24];
      flit[2047:2016] = flit[2047:2016] ^ old_term ^ table_header_term(flit[31:0]);
    end
  endtask

  // Send the next data flits with a bad header CRC-8
  task automatic spoil_header_crc(input int words);
    header_errors_to_send += words;
  endtask

  task automatic tx_retry_timers();
    if (holdoff_count > 0)
      holdoff_count--;
    if (tx_hold) begin
      tx_hold_timer++;
      if (tx_hold_timer >= HOLD_TIMEOUT) begin
        count_hold_timeouts++;
        restart_training("no COMMIT_DONE within the hold timeout");
      end
      return;
    end
    if (!flits_up || unacked() == 0 || replaying) begin
      replay_timer = 0;
    end else begin
      replay_timer++;
      if (REPLAY_TIMEOUT != 0 && replay_timer >= REPLAY_TIMEOUT)
        start_replay();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Flit layer, receiver

  task automatic error_event();
    if (nak_wait)
      return;
    nak_wait = 1'b1;
    nak_pending = 1'b1;
    nak_timer_running = 1'b0;
  endtask

  task automatic rx_flit_word();
    flit_t flit;
    header_t header;
    logic [7:0] distance;

    flit = rx_gather_flit();
    header = flit_header(flit);
    rx_flit_lwc = rx_lwc;
    rx_raw_header = rx_word_data[31:0];
    rx_flit_words++;

    // check the spares and unused lanes that carry the pattern
    for (int l = 0; l < LINK_LANES; l++)
      if (!rx_lane_used[l])
        rx_check_lane(l);

    if (!table_crc_good(flit) || !header_crc_good(flit)) begin
      if (trace)
        $display("far die: cycle %0d, RX word %0d fails its CRC, header %08h, tag %08h", cycle, rx_lwc, flit[31:0],
                 flit[63:32]);
      count_crc_errors++;
      error_event();
      return;
    end

    if (header.ack_valid)
      take_ack(header);

    if (header.kind != FLIT_DATA)
      return;
    distance = header.seq - rx_expected;
    if (distance == 8'd0) begin
      snk_flit <= flit_deliver_view(flit);
      sink_valid <= 1'b1;
      rx_expected++;
      count_flits_rcvd++;
      nak_wait = 1'b0;
      nak_pending = 1'b0;
      nak_timer_running = 1'b0;
    end else if (distance < 8'd128) begin
      error_event();
    end
  endtask

  task automatic rx_retry_timers();
    if (!nak_wait || !nak_timer_running)
      return;
    nak_timer++;
    if (NAK_TIMEOUT != 0 && nak_timer >= NAK_TIMEOUT) begin
      nak_pending = 1'b1;
      nak_timer_running = 1'b0;
    end
  endtask

  // Clear what a retrain abandons, keeping the sequence state and the retry buffer
  task automatic retry_retrain_clear();
    tx_hold = 1'b0;
    tx_hold_timer = 0;
    replaying = 1'b0;
    replay_timer = 0;
    holdoff_count = 0;
    nak_wait = 1'b0;
    nak_pending = 1'b0;
    nak_timer_running = 1'b0;
    nak_timer = 0;
  endtask

  // Start the sequence state afresh, as the DUT does after its core reset
  task automatic retry_reset();
    tx_seq = '0;
    last_ack = 8'hFF;
    replay_start_ack = 8'hFF;
    rx_expected = '0;
    retry_retrain_clear();
  endtask

  // Clear the sequence state after the parameter exchange when either die lost its own, discarding what is
  // unacknowledged
  task automatic sequence_clear();
    count_seq_clears++;
    count_seq_discards += unacked();
    $display("far die: sequence state cleared, own flag %0d, far flag %0d, %0d unacknowledged flits discarded, E was %0d",
             seq_lost, far_seq_lost, unacked(), rx_expected);
    retry_reset();
    seq_lost = 1'b0;
    far_seq_lost = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Sideband, requests and responses

  task automatic queue_trainer_request(logic [7:0] opcode, logic [39:0] payload);
    request_t entry;
    entry.message = sb_encode(opcode, 4'd0, SB_DONE, payload);
    entry.from_trainer = 1'b1;
    trainer_requests.push_back(entry);
  endtask

  task automatic queue_mailbox_request(logic [7:0] opcode, logic [39:0] payload);
    request_t entry;
    entry.message = sb_encode(opcode, 4'd0, SB_DONE, payload);
    entry.from_trainer = 1'b0;
    mailbox_requests.push_back(entry);
  endtask

  // Put the next request into the slot, with the next tag
  task automatic issue_request();
    sb_message_t message;
    if (request_in_flight)
      return;
    if (trainer_requests.size() != 0)
      request = trainer_requests.pop_front();
    else if (mailbox_requests.size() != 0)
      request = mailbox_requests.pop_front();
    else
      return;
    message = sb_decode(request.message);
    request.message = sb_encode(message.opcode, next_tag, SB_DONE, message.payload);
    next_tag = (next_tag == 4'd15) ? 4'd1 : next_tag + 4'd1;
    request_in_flight = 1'b1;
    request_send_due = 1'b1;
    request_timer = 0;
  endtask

  // Free the trainer's slot on a restart, keeping a mailbox request for later
  task automatic free_trainer_requests();
    trainer_requests.delete();
    if (request_in_flight && !request.from_trainer)
      mailbox_requests.push_front(request);
    request_in_flight = 1'b0;
    request_send_due = 1'b0;
  endtask

  task automatic sb_request_timer();
    if (!request_in_flight || request_send_due || !request_sent_once)
      return;
    request_timer++;
    if (request_timer >= SB_RESEND_CYCLES) begin
      request_send_due = 1'b1;
      request_timer = 0;
      if (request.message[63:56] == SB_MAP_REQ)
        count_map_resends++;
      $display("far die: resend %s tag %0d", sb_name(request.message[63:56]), request.message[55:52]);
    end
  endtask

  // Send two words per message, a response ahead of the request
  task automatic sb_transmit();
    if (sb_tx_valid && sb_tx_ready) begin
      if (!sb_tx_second) begin
        sb_tx_second = 1'b1;
        sb_tx_data <= sb_tx_message[31:0];
        return;
      end
      sb_tx_second = 1'b0;
      sb_tx_valid <= 1'b0;
    end else if (sb_tx_valid) begin
      return;
    end

    if (response_queue.size() != 0) begin
      sb_tx_message = response_queue.pop_front();
      if (sb_tx_message[63:56] == (SB_RESPONSE | SB_PARAM))
        param_answers_sent++;
    end else if (request_in_flight && request_send_due) begin
      sb_tx_message = request.message;
      if (sb_tx_message[63:56] == SB_PARAM)
        param_sent_after = param_answers_sent;
      request_send_due = 1'b0;
      request_sent_once = 1'b1;
      request_timer = 0;
    end else begin
      return;
    end
    sb_tx_data <= sb_tx_message[63:32];
    sb_tx_valid <= 1'b1;
    if (trace)
      $display("far die: cycle %0d, sent %s tag %0d status %0d payload %h", cycle, sb_name(sb_tx_message[63:56]),
               sb_tx_message[55:52], sb_tx_message[51:48], sb_tx_message[47:8]);
  endtask

  // Pair the received words into messages
  task automatic sb_receive();
    logic [63:0] message;
    if (sb_rx_valid) begin
      if (sb_rx_holding) begin
        message = {sb_rx_first, sb_rx_data};
        sb_rx_holding = 1'b0;
        sb_message(message);
      end else begin
        sb_rx_first = sb_rx_data;
        sb_rx_holding = 1'b1;
        sb_rx_age = 0;
      end
    end else if (sb_rx_holding) begin
      sb_rx_age++;
      if (sb_rx_age >= SB_PAIR_TIMEOUT)
        sb_rx_holding = 1'b0;
    end
  endtask

  task automatic sb_message(logic [63:0] message);
    sb_message_t fields;
    fields = sb_decode(message);
    if (trace)
      $display("far die: cycle %0d, received %s tag %0d status %0d payload %h", cycle, sb_name(fields.opcode), fields.tag,
               fields.status, fields.payload);
    if (!sb_crc_good(message)) begin
      count_sb_crc++;
      $display("far die: sideband message %h dropped for its CRC", message);
      return;
    end
    if (!sb_is_response(message)) begin
      sb_request(message);
      return;
    end
    if (!request_in_flight || fields.opcode != (SB_RESPONSE | request.message[63:56]) ||
        fields.tag != request.message[55:52]) begin
      count_sb_unexpected++;
      return;
    end
    if (fields.status == SB_BUSY) begin
      request_timer = 0;
      return;
    end
    if (fields.opcode == (SB_RESPONSE | SB_PARAM))
      check_param_answer(message);
    request_in_flight = 1'b0;
    request_send_due = 1'b0;
    request_sent_once = 1'b0;
    if (request.from_trainer) begin
      trainer_answer = message;
      trainer_answer_valid = 1'b1;
    end else if (fields.opcode == (SB_RESPONSE | SB_MB_DONE)) begin
      mailbox_sent++;
      $display("far die: mailbox message sent");
    end
  endtask

  task automatic waiting_violation(string message);
    count_waiting_errors++;
    waiting_error = message;
    $display("far die: %s", message);
  endtask

  // The DUT may set WAITING only once its latest PARAM is answered. Every copy of this die's PARAM sent before
  // that answer reaches the DUT ahead of it, so the copy that the DUT answered must have followed the answer.
  task automatic check_param_answer(logic [63:0] message);
    if (!message[8 + PARAM_WAITING])
      return;
    if (far_param_answer == 0)
      waiting_violation("DUT's answer to PARAM sets WAITING, but no PARAM of the DUT has been answered");
    else if (param_sent_after < far_param_answer)
      waiting_violation($sformatf("DUT's answer to PARAM tag %0d sets WAITING, but this die's PARAM went out before its answer to the DUT's latest PARAM",
                                  message[55:52]));
  endtask

  // Carry out a request and queue its response
  task automatic sb_request(logic [63:0] message);
    sb_message_t fields;
    logic [3:0] status;
    logic [39:0] payload;
    logic [63:0] response;
    bit drop;
    bit waiting;
    fields = sb_decode(message);

    // answer a repeat from memory
    if (fields.tag != 4'd0 && responder_memory_valid && fields.opcode == responder_opcode &&
        fields.tag == responder_tag) begin
      if (fields.opcode == SB_PARAM)
        param_answers_queued++;
      response_queue.push_back(responder_response);
      return;
    end

    status = SB_DONE;
    payload = fields.payload;
    drop = 1'b0;
    case (fields.opcode)
      SB_PARAM: begin
        if (message[8 + PARAM_WAITING])
          waiting_violation($sformatf("PARAM request of the DUT, tag %0d, sets WAITING", fields.tag));
        if (sb_seq_lost(message))
          far_seq_lost = 1'b1;
        if (train_state inside {TRAIN_PATTERN, TRAIN_ALIGN, TRAIN_CHECK, TRAIN_COMMIT, TRAIN_READY,
                                TRAIN_START, TRAIN_UP, TRAIN_FAIL})
          restart_training("PARAM from the DUT");

        // Set WAITING while this die waits for nothing but the DUT's PARAM
        waiting = train_state == TRAIN_PARAM && own_answered && !far_param_seen;
        far_param_seen = 1'b1;
        if (sb_version(message) != PROTOCOL_VERSION)
          $display("far die: DUT protocol version %0d", sb_version(message));
        payload = sb_param_payload(answer_version, 4'(DESKEW_DEPTH), seq_lost);
        payload[PARAM_WAITING] = waiting;
        if (answer_version != PROTOCOL_VERSION)
          $display("far die: DUT's PARAM answered with version %0d", answer_version);
        if (waiting)
          $display("far die: DUT's PARAM answered with WAITING");

        // Count the answer, and a new PARAM of the DUT, not a resend, as its latest
        param_answers_queued++;
        if (message != far_param_message)
          far_param_answer = param_answers_queued;
        far_param_message = message;
      end
      SB_TRAIN:
        far_train_seen = 1'b1;
      SB_RX_READY:
        far_rx_ready_seen = 1'b1;
      SB_TX_START: begin
        rx_flit_w = sb_word(message);
        rx_flits_armed = 1'b1;
      end
      SB_SPARE_ON: begin
        if (sb_direction(message)) begin
          for (int i = 0; i < SPARE_LANES; i++)
            if (sb_spares(message)[i])
              tx_lane_on[lane_index(sb_partition(message), 32 + i)] = 1'b1;
        end
      end
      SB_MAP_REQ:
        status = map_request(message, drop);
      SB_COMMIT_DONE: begin
        if (tx_hold && sb_word(message) == tx_hold_word) begin
          tx_hold = 1'b0;
          $display("far die: COMMIT_DONE for word %0d ends the hold, %0d flits to resend", sb_word(message), unacked());
          start_replay();
        end
      end
      SB_MB_DATA: begin
        if (mailbox_busy)
          status = SB_BUSY;
        else
          mailbox_rx[sb_mb_index(message)] = sb_mb_word(message);
      end
      SB_MB_DONE: begin
        if (mailbox_busy)
          status = SB_BUSY;
        else
          mailbox_complete(sb_mb_index(message));
      end
      default: begin
        count_sb_unexpected++;
        return;
      end
    endcase

    response = sb_encode(SB_RESPONSE | fields.opcode, fields.tag, status, payload);
    if (status != SB_BUSY) begin
      responder_memory_valid = 1'b1;
      responder_opcode = fields.opcode;
      responder_tag = fields.tag;
      responder_response = response;
    end
    if (!drop)
      response_queue.push_back(response);
  endtask

  // Arm a switch of the named direction, or refuse W
  function automatic logic [3:0] map_request(logic [63:0] message, output bit drop);
    int partition;
    int half;
    int ahead;
    partition = sb_partition(message);
    half = sb_half(message);
    drop = 1'b0;
    if (sb_direction(message)) begin
      ahead = words_ahead(sb_word(message), tx_lwc);
      if (ahead < int'(COMMIT_MARGIN) || ahead > 32767) begin
        $display("far die: MAP_REQ TX partition %0d half %0d refused, W %0d words ahead", partition, half, ahead);
        return SB_REFUSED;
      end
      tx_map_pending[partition][half] = sb_map(message);
      tx_switch_w = sb_word(message);
      tx_switch_armed = 1'b1;
    end else begin
      ahead = words_ahead(sb_word(message), rx_lwc);
      if (ahead < int'(COMMIT_MARGIN) || ahead > 32767 || commit_state inside {COMMIT_REQUESTS, COMMIT_SWITCH, COMMIT_CONFIRM})
        return SB_REFUSED;
      rx_map_pending[partition][half] = sb_map(message);
      rx_switch_w = sb_word(message);
      rx_switch_armed = 1'b1;
    end
    if (map_ack_drop_armed) begin
      map_ack_drop_armed = 1'b0;
      drop = 1'b1;
      $display("far die: MAP_ACK of partition %0d half %0d dropped", partition, half);
    end
    return SB_DONE;
  endfunction

  // ---------------------------------------------------------------------------
  // Mailboxes

  task automatic mailbox_complete(logic [7:0] last);
    mailbox_last.delete();
    for (int a = 0; a <= int'(last); a++)
      mailbox_last.push_back(mailbox_rx[a]);
    mailbox_messages++;
    $display("far die: mailbox message of %0d words received", int'(last) + 1);
    if (mailbox_echo)
      send_mailbox(mailbox_last);
  endtask

  // Send a mailbox message to the DUT, one MB_DATA per word and then MB_DONE
  task automatic send_mailbox(logic [31:0] words [$]);
    for (int a = 0; a < words.size(); a++)
      queue_mailbox_request(SB_MB_DATA, sb_mb_data_payload(8'(a), words[a]));
    queue_mailbox_request(SB_MB_DONE, sb_mb_done_payload(8'(words.size() - 1)));
  endtask

  // ---------------------------------------------------------------------------
  // Trainer

  task automatic enter(train_state_t state);
    if (trace)
      $display("far die: cycle %0d, trainer %s, TX lwc %0d, RX lwc %0d", cycle, state.name(), tx_lwc, rx_lwc);
    train_state = state;
    train_timer = 0;
    step_timer = 0;
  endtask

  task automatic restart_training(string reason);
    $display("far die: training restarts, %s", reason);
    count_trainings++;
    flits_up = 1'b0;
    rx_flits_on = 1'b0;
    rx_flits_armed = 1'b0;
    tx_flits_armed = 1'b0;
    tx_training = 1'b1;
    disarm_switches();
    retry_retrain_clear();
    free_trainer_requests();
    trainer_answer_valid = 1'b0;
    commit_state = COMMIT_IDLE;
    repair_state = REPAIR_NONE;
    if (train_state != TRAIN_IDLE && train_state != TRAIN_PARAM)
      far_param_seen = 1'b0;
    far_train_seen = 1'b0;
    far_rx_ready_seen = 1'b0;
    own_answered = 1'b0;
    own_answer_waiting = 1'b0;
    queue_trainer_request(SB_PARAM, sb_param_payload(PROTOCOL_VERSION, 4'(DESKEW_DEPTH), seq_lost));
    enter(TRAIN_PARAM);
  endtask

  // Start the TX word count and the pattern on every lane, spares included
  task automatic start_pattern();
    for (int l = 0; l < LINK_LANES; l++)
      tx_lane_on[l] = 1'b1;
    disarm_switches();
    if (!(keep_tx_lwc && tx_running)) begin
      tx_gap_next = 1'b0;
      tx_lwc = start_lwc;
    end
    tx_running = 1'b1;
    tx_training = 1'b1;
    first_marker_pending = corrupt_first_marker;
    queue_trainer_request(SB_TRAIN, '0);
    enter(TRAIN_PATTERN);
  endtask

  // Compute the RX maps from the bad lanes, in position order of each half
  function automatic bit compute_maps(output half_map_t maps [MODULES][2]);
    int found [2];
    int q;
    int physical;
    bit fits;
    fits = 1'b1;
    for (int m = 0; m < MODULES; m++) begin
      for (int h = 0; h < 2; h++) begin
        found[0] = 127;
        found[1] = 127;
        /*verilator unroll_disable*/
        for (q = 0; q < HALF_POSITIONS; q++) begin
          physical = half_physical(h, q);
          if (!rx_lane_bad[lane_index(m, physical)])
            continue;
          if (found[0] == 127) begin
            found[0] = q;
          end else if (found[1] == 127) begin
            found[1] = q;
          end else begin
            fits = 1'b0;
            $display("far die: partition %0d half %0d has a third bad lane at position %0d", m, h, q);
          end
        end
        maps[m][h] = map_from_bad(found[0], found[1]);
      end
    end
    return fits;
  endfunction

  // Spares of a partition that the RX maps select
  function automatic logic [3:0] selected_spares(half_map_t maps [MODULES][2], int partition);
    return map_spares(maps[partition][0], maps[partition][1]);
  endfunction

  task automatic send_map_request();
    int partition;
    int half;
    partition = commit_half / 2;
    half = commit_half % 2;
    queue_trainer_request(SB_MAP_REQ, sb_map_payload(1'b1, partition, half, commit_maps[partition][half], commit_w));
  endtask

  task automatic commit_begin(half_map_t maps [MODULES][2]);
    commit_maps = maps;
    commit_attempt = 0;
    failed_words.delete();
    commit_new_attempt();
  endtask

  task automatic commit_new_attempt();
    commit_w = rx_lwc + COMMIT_LEAD;
    commit_half = 0;
    commit_state = COMMIT_REQUESTS;
    send_map_request();
  endtask

  // Check whether W is within the margin of the RX word count, or passed
  function automatic bit commit_w_near();
    int ahead;
    ahead = words_ahead(commit_w, rx_lwc);
    return ahead < int'(COMMIT_MARGIN) || ahead > 32767;
  endfunction

  // End an attempt, then start the next one at once or give up after the last
  task automatic commit_attempt_failed(string reason);
    commit_attempt++;
    $display("far die: commit attempt %0d at W %0d failed, %s, %0d words ahead", commit_attempt, commit_w, reason,
             words_ahead(commit_w, rx_lwc));
    failed_words.push_back(commit_w);
    if (commit_attempt >= COMMIT_ATTEMPTS)
      commit_state = COMMIT_FAILED;
    else
      commit_new_attempt();
  endtask

  // Drop the unanswered MAP_REQ, from the slot or the queue, so that it is never resent
  task automatic free_map_request();
    request_t kept [$];
    foreach (trainer_requests[k])
      if (trainer_requests[k].message[63:56] != SB_MAP_REQ)
        kept.push_back(trainer_requests[k]);
    trainer_requests = kept;
    if (request_in_flight && request.from_trainer && request.message[63:56] == SB_MAP_REQ) begin
      request_in_flight = 1'b0;
      request_send_due = 1'b0;
      request_sent_once = 1'b0;
    end
  endtask

  // Judge one MAP_REQ answer of the commit
  task automatic commit_answer(logic [63:0] message);
    if (message[51:48] != SB_DONE) begin
      commit_attempt_failed($sformatf("status %0d", message[51:48]));
      return;
    end
    if (commit_w_near()) begin
      commit_attempt_failed("answer late");
      return;
    end
    commit_half++;
    if (commit_half < 2 * MODULES) begin
      send_map_request();
      return;
    end
    rx_map_pending = commit_maps;
    rx_switch_w = commit_w;
    rx_switch_armed = 1'b1;
    commit_state = COMMIT_SWITCH;
  endtask

  task automatic commit_step();
    if (commit_state == COMMIT_REQUESTS && trainer_answer_valid &&
        trainer_answer[63:56] == (SB_RESPONSE | SB_MAP_REQ)) begin
      trainer_answer_valid = 1'b0;
      commit_answer(trainer_answer);
    end else if (commit_state == COMMIT_REQUESTS && commit_w_near()) begin
      count_commit_deadlines++;
      free_map_request();
      commit_attempt_failed("answer missing at the margin");
    end else if (commit_state == COMMIT_SWITCH && !rx_switch_armed) begin
      count_commits++;
      if (stale_commit_done && flits_up) begin
        stale_words = '{commit_w ^ 16'd1, commit_w + 16'd256};
        foreach (failed_words[k])
          stale_words.push_back(failed_words[k]);
        foreach (stale_xor[k])
          stale_words.push_back(commit_w ^ stale_xor[k]);
        foreach (stale_minus[k])
          stale_words.push_back(commit_w - stale_minus[k]);
        send_stale_commit_done();
        commit_state = COMMIT_STALE;
      end else begin
        send_commit_done();
        commit_state = COMMIT_CONFIRM;
      end
    end else if (commit_state == COMMIT_STALE && trainer_answer_valid &&
               trainer_answer[63:56] == (SB_RESPONSE | SB_COMMIT_DONE)) begin
      trainer_answer_valid = 1'b0;
      if (trainer_answer[51:48] == SB_DONE)
        count_stale_done_answered++;
      else
        $display("far die: COMMIT_DONE for stale word %0d answered with status %0d", sb_word(trainer_answer),
                 trainer_answer[51:48]);
      if (stale_words.size() != 0) begin
        send_stale_commit_done();
      end else begin
        stale_timer = 0;
        commit_state = COMMIT_STALE_WAIT;
      end
    end else if (commit_state == COMMIT_STALE_WAIT) begin
      stale_timer++;
      if (stale_timer >= STALE_GAP && stale_only) begin
        stale_words = '{commit_w ^ 16'd1, commit_w + 16'd256};
        send_stale_commit_done();
        commit_state = COMMIT_STALE;
      end else if (stale_timer >= STALE_GAP) begin
        send_commit_done();
        commit_state = COMMIT_CONFIRM;
      end
    end else if (commit_state == COMMIT_CONFIRM && answered(SB_COMMIT_DONE)) begin
      commit_state = COMMIT_DONE;
    end
  endtask

  task automatic send_commit_done();
    count_commit_done_sent++;
    queue_trainer_request(SB_COMMIT_DONE, sb_word_payload(commit_w));
  endtask

  // Send a COMMIT_DONE that names a word other than W. The recipient must answer it and keep its hold.
  task automatic send_stale_commit_done();
    $display("far die: COMMIT_DONE with stale word %0d, before the one with W %0d", stale_words[0], commit_w);
    count_stale_done_sent++;
    queue_trainer_request(SB_COMMIT_DONE, sb_word_payload(stale_words.pop_front()));
  endtask

  // Take the answer to the trainer's own request of the given opcode
  function automatic bit answered(logic [7:0] opcode);
    if (!trainer_answer_valid || trainer_answer[63:56] != (SB_RESPONSE | opcode))
      return 1'b0;
    trainer_answer_valid = 1'b0;
    return 1'b1;
  endfunction

  task automatic trainer_step();
    bit fits;
    half_map_t maps [MODULES][2];
    int ahead;
    logic [3:0] spares;

    // restart on a rise of link_enable, stop when it falls
    if (link_enable && !link_enable_seen)
      restart_training("link enabled");
    if (!link_enable && train_state != TRAIN_IDLE) begin
      restart_training("link disabled");
      free_trainer_requests();
      enter(TRAIN_IDLE);
    end

    train_timer++;
    step_timer++;
    if (!(train_state inside {TRAIN_IDLE, TRAIN_UP, TRAIN_FAIL}) && step_timer >= STEP_WATCHDOG) begin
      restart_training("watchdog");
      return;
    end

    case (train_state)
      TRAIN_IDLE: ;

      TRAIN_PARAM: begin
        if (answered(SB_PARAM)) begin
          own_answered = 1'b1;
          own_answer_waiting = trainer_answer[8 + PARAM_WAITING];
          if (sb_seq_lost(trainer_answer))
            far_seq_lost = 1'b1;
          if (sb_version(trainer_answer) != PROTOCOL_VERSION)
            $display("far die: PARAM answered with version %0d", sb_version(trainer_answer));
        end
        if (own_answered && (far_param_seen || own_answer_waiting)) begin
          count_exchanges++;
          if (seq_lost || far_seq_lost)
            sequence_clear();
          start_pattern();
        end
      end

      TRAIN_PATTERN: begin
        if (answered(SB_TRAIN))
          own_answered = 1'b1;
        if (own_answered && far_train_seen) begin
          own_answered = 1'b0;
          align_started = 1'b0;
          enter(TRAIN_ALIGN);
        end
      end

      // let the pattern settle, then align on a marker and count lane errors
      TRAIN_ALIGN: begin
        if (!align_started && train_timer >= SETTLE_CYCLES) begin
          align_started = 1'b1;
          rx_aligned = 1'b0;
          rx_marker_seen = 1'b0;
        end
        if (align_started && rx_aligned)
          enter(TRAIN_CHECK);
      end

      TRAIN_CHECK: begin
        if (train_timer >= LOCK_CYCLES) begin
          for (int l = 0; l < LINK_LANES; l++) begin
            rx_lane_bad[l] = rx_lane_reported[l] || rx_lane_errors[l] != 0;
            if (rx_lane_errors[l] != 0 && !rx_lane_reported[l])
              $display("far die: RX lane %0d bad at training, %0d pattern errors", l, rx_lane_errors[l]);
          end
          fits = compute_maps(maps);
          if (!fits) begin
            $display("far die: training failed, a half has more than two bad lanes");
            enter(TRAIN_FAIL);
          end else begin
            commit_begin(maps);
            enter(TRAIN_COMMIT);
          end
        end
      end

      TRAIN_COMMIT: begin
        commit_step();
        if (commit_state == COMMIT_FAILED) begin
          restart_training("commit failed four times");
        end else if (commit_state == COMMIT_DONE) begin
          commit_state = COMMIT_IDLE;
          queue_trainer_request(SB_RX_READY, '0);
          own_answered = 1'b0;
          enter(TRAIN_READY);
        end
      end

      TRAIN_READY: begin
        if (answered(SB_RX_READY))
          own_answered = 1'b1;
        if (own_answered && far_rx_ready_seen) begin
          own_answered = 1'b0;
          for (int m = 0; m < MODULES; m++) begin
            spares = map_spares(tx_map[m][0], tx_map[m][1]);
            for (int i = 0; i < SPARE_LANES; i++)
              tx_lane_on[lane_index(m, 32 + i)] = spares[i];
          end
          tx_flit_w = tx_lwc + COMMIT_LEAD;
          tx_flits_armed = 1'b1;
          queue_trainer_request(SB_TX_START, sb_word_payload(tx_flit_w));
          enter(TRAIN_START);
        end
      end

      TRAIN_START: begin
        if (answered(SB_TX_START)) begin
          ahead = words_ahead(tx_flit_w, tx_lwc);
          if (ahead < int'(COMMIT_MARGIN) || ahead > 32767)
            restart_training("TX_START answered late");
          else
            own_answered = 1'b1;
        end
        if (own_answered && flits_up) begin
          $display("far die: link up, TX flits from word %0d", tx_flit_w);
          enter(TRAIN_UP);
        end
      end

      TRAIN_UP:
        repair_step();

      TRAIN_FAIL: ;

      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Repair of a receive lane under traffic

  task automatic repair_step();
    half_map_t maps [MODULES][2];
    bit fits;
    case (repair_state)
      REPAIR_NONE: begin
        if (repair_queue.size() == 0)
          return;
        rx_lane_bad[repair_queue[0]] = 1'b1;
        rx_lane_reported[repair_queue.pop_front()] = 1'b1;
        fits = compute_maps(maps);
        if (!fits) begin
          $display("far die: lane repair impossible, a half has more than two bad lanes");
          return;
        end
        commit_maps = maps;
        repair_partition = 0;
        queue_trainer_request(SB_SPARE_ON, sb_spare_payload(1'b1, 0, selected_spares(commit_maps, 0)));
        repair_state = REPAIR_SPARES;
      end

      REPAIR_SPARES: begin
        if (answered(SB_SPARE_ON)) begin
          repair_partition++;
          if (repair_partition < MODULES) begin
            queue_trainer_request(SB_SPARE_ON, sb_spare_payload(1'b1, repair_partition,
                                                                selected_spares(commit_maps, repair_partition)));
          end else begin
            repair_timer = 0;
            repair_state = REPAIR_LOCK;
          end
        end
      end

      // wait for the spares to carry the pattern, then commit
      REPAIR_LOCK: begin
        repair_timer++;
        if (repair_timer >= SPARE_LOCK_CYCLES) begin
          for (int m = 0; m < MODULES; m++) begin
            for (int i = 0; i < SPARE_LANES; i++) begin
              if (selected_spares(commit_maps, m)[i] && !rx_lane_used[lane_index(m, 32 + i)] &&
                  rx_lane_clean[lane_index(m, 32 + i)] < LOCK_WORDS) begin
                $display("far die: spare lane %0d not locked, repair given up", lane_index(m, 32 + i));
                repair_state = REPAIR_NONE;
                return;
              end
            end
          end
          maps = commit_maps;
          commit_begin(maps);
          repair_state = REPAIR_COMMIT;
        end
      end

      REPAIR_COMMIT: begin
        commit_step();
        if (commit_state == COMMIT_FAILED) begin
          restart_training("repair commit failed four times");
        end else if (commit_state == COMMIT_DONE) begin
          commit_state = COMMIT_IDLE;
          repair_state = REPAIR_NONE;
          $display("far die: RX lane repair committed at word %0d", commit_w);
        end
      end

      default: ;
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Reset

  task automatic reset_model();
    for (int m = 0; m < MODULES; m++) begin
      for (int h = 0; h < 2; h++) begin
        tx_map[m][h] = MAP_IDENTITY;
        rx_map[m][h] = MAP_IDENTITY;
      end
    end
    update_lane_tables();
    disarm_switches();
    tx_switch_w = '0;
    rx_switch_w = '0;
    for (int l = 0; l < LINK_LANES; l++) begin
      tx_lane_on[l] = 1'b1;
      rx_lane_errors[l] = 0;
      rx_lane_clean[l] = 0;
      rx_lane_bad[l] = 1'b0;
      rx_lane_reported[l] = 1'b0;
    end

    tx_running = 1'b0;
    tx_training = 1'b1;
    tx_flits_armed = 1'b0;
    tx_gap_next = 1'b0;
    tx_lwc = '0;
    tx_flit_w = '0;
    first_marker_pending = 1'b0;
    flits_up = 1'b0;

    for (int k = 0; k < HISTORY; k++) begin
      rx_history_data[k] = '0;
      rx_history_valid[k] = '0;
    end
    rx_history_pointer = 0;
    rx_aligned = 1'b0;
    rx_marker_seen = 1'b0;
    rx_flits_on = 1'b0;
    rx_flits_armed = 1'b0;
    rx_lwc = '0;
    rx_flit_w = '0;
    rx_realigns = 0;

    source_queue.delete();
    retry_reset();
    seq_lost = 1'b1;
    far_seq_lost = 1'b0;
    naks_to_drop = 0;
    drop_nak_count_seen = '0;
    header_errors_to_send = 0;

    param_answers_queued = param_answers_sent;
    response_queue.delete();
    trainer_requests.delete();
    mailbox_requests.delete();
    request_in_flight = 1'b0;
    request_send_due = 1'b0;
    request_sent_once = 1'b0;
    request_timer = 0;
    next_tag = 4'd0;
    sb_tx_second = 1'b0;
    sb_rx_holding = 1'b0;
    sb_rx_age = 0;
    responder_memory_valid = 1'b0;
    map_ack_drop_armed = 1'b0;
    drop_map_ack_seen = 1'b0;

    train_state = TRAIN_IDLE;
    train_timer = 0;
    step_timer = 0;
    far_param_seen = 1'b0;
    own_answer_waiting = 1'b0;
    far_train_seen = 1'b0;
    far_rx_ready_seen = 1'b0;
    trainer_answer_valid = 1'b0;
    own_answered = 1'b0;
    align_started = 1'b0;
    link_enable_seen = 1'b0;
    commit_state = COMMIT_IDLE;
    commit_attempt = 0;
    failed_words.delete();
    stale_words.delete();
    stale_timer = 0;
    repair_state = REPAIR_NONE;
    repair_queue.delete();
    bad_rx_lane_valid_seen = 1'b0;

    mailbox_last.delete();
    mailbox_messages = 0;
    mailbox_sent = 0;

    count_replays = 0;
    count_naks_sent = 0;
    count_naks_rcvd = 0;
    count_crc_errors = 0;
    count_flits_sent = 0;
    count_flits_rcvd = 0;
    count_sb_crc = 0;
    count_sb_unexpected = 0;
    count_trainings = 0;
    count_exchanges = 0;
    count_commits = 0;
    count_commit_deadlines = 0;
    count_map_resends = 0;
    count_seq_clears = 0;
    count_seq_discards = 0;
    count_holds = 0;
    count_hold_timeouts = 0;
    count_commit_done_sent = 0;
    count_stale_done_sent = 0;
    count_stale_done_answered = 0;
  endtask

  initial begin
    tx_switches = 0;
    tx_switch_word = '0;
    tx_switch_under_traffic = 1'b0;
    rx_flit_words = 0;
    rx_flit_lwc = '0;
    rx_raw_header = '0;
    mailbox_echo = 1'b0;
    mailbox_busy = 1'b0;
    param_answers_queued = 0;
    param_answers_sent = 0;
    far_param_answer = 0;
    far_param_message = '0;
    param_sent_after = 0;
    count_waiting_errors = 0;
    waiting_error = "";
    trace = $test$plusargs("far_die_trace");
    cycle = 0;
    build_pattern_table();
    build_crc_tables();
    for (int l = 0; l < LINK_LANES; l++)
      lane_position[l] = l % PHYS_LANES;
    idle_flit = flit_build_idle();
    reset_model();

    // drive every output from time zero, so that no X reaches the channel before the first edge
    tx_data = '0;
    tx_valid = '0;
    sb_tx_data = '0;
    sb_tx_valid = 1'b0;
    source_ready = 1'b0;
    snk_flit = '0;
    sink_valid = 1'b0;
    link_up = 1'b0;
    replays = '0;
    naks_sent = '0;
    naks_rcvd = '0;
    crc_errors = '0;
    flits_sent = '0;
    flits_rcvd = '0;
  end

  // ---------------------------------------------------------------------------
  // Cycle

  always @(posedge clk) begin
    logic [2175:0] data;
    logic [271:0] valid;
    flit_t flit;

    sink_valid <= 1'b0;
    cycle++;

    if (!rst_n) begin
      reset_model();
      tx_data <= '0;
      tx_valid <= '0;
      sb_tx_data <= '0;
      sb_tx_valid <= 1'b0;
      source_ready <= 1'b0;
      snk_flit <= '0;
      link_up <= 1'b0;
    end else begin

      // take a fabric flit
      if (src_valid && source_ready)
        source_queue.push_back(src_flit);

      // Take the knobs' events. A rise of drop_nak_count by n drops n more NAKs, and a fall caps those still
      // to drop, so the testbench can count up without going back to zero.
      if (drop_nak_count > drop_nak_count_seen)
        naks_to_drop += int'(4'(drop_nak_count - drop_nak_count_seen));
      else if (drop_nak_count < drop_nak_count_seen && int'(drop_nak_count) < naks_to_drop)
        naks_to_drop = int'(drop_nak_count);
      drop_nak_count_seen = drop_nak_count;
      if (drop_map_ack && !drop_map_ack_seen)
        map_ack_drop_armed = 1'b1;
      drop_map_ack_seen = drop_map_ack;
      if (bad_rx_lane_valid && !bad_rx_lane_valid_seen) begin
        $display("far die: RX lane %0d reported bad", bad_rx_lane);
        if (train_state == TRAIN_UP)
          repair_queue.push_back(int'(bad_rx_lane));
        else
          rx_lane_reported[bad_rx_lane] = 1'b1;
      end
      bad_rx_lane_valid_seen = bad_rx_lane_valid;

      // receive one word
      rx_deskew();
      if (word_present(rx_word_valid)) begin
        if (rx_aligned) begin
          rx_map_switch_check();
          if (rx_flits_armed && rx_lwc == rx_flit_w) begin
            rx_flits_on = 1'b1;
            rx_flits_armed = 1'b0;
          end
        end
        if (rx_flits_on)
          rx_flit_word();
        else
          rx_training_word();
        if (rx_aligned)
          rx_lwc++;
      end
      rx_retry_timers();

      // run the sideband and the trainer
      sb_receive();
      trainer_step();
      link_enable_seen = link_enable;
      issue_request();
      sb_request_timer();
      sb_transmit();

      // send one word or the gap
      data = '0;
      valid = '0;
      if (tx_running) begin
        if (tx_gap_next) begin
          tx_gap_next = 1'b0;
        end else begin
          tx_map_switch_check();
          if (tx_flits_armed && tx_lwc == tx_flit_w) begin
            tx_training = 1'b0;
            tx_flits_armed = 1'b0;
            flits_up = 1'b1;
            start_replay();
          end
          if (tx_training) begin
            tx_pattern_word(data, valid);
          end else begin
            tx_next_flit(flit);
            tx_spread_flit(flit, data, valid);
          end
          tx_gap_next = tx_lwc[3:0] == 4'd15;
          tx_lwc++;
        end
      end
      tx_retry_timers();
      tx_data <= data;
      tx_valid <= valid;

      // offer the fabric a slot while the window has room
      link_up <= flits_up;
      source_ready <= flits_up && source_queue.size() < 2 &&
                      unacked() + source_queue.size() < RETRY_WINDOW - 1;
    end

    replays <= 16'(count_replays);
    naks_sent <= 16'(count_naks_sent);
    naks_rcvd <= 16'(count_naks_rcvd);
    crc_errors <= 16'(count_crc_errors);
    flits_sent <= count_flits_sent;
    flits_rcvd <= count_flits_rcvd;
  end

endmodule
