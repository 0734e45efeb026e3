// PHY channel model between the two dies

module d2d_phy_channel (
  input  logic               clk,

  // lanes, DUT to far die
  input  logic [2175:0]      dut_tx_data,
  input  logic [271:0]       dut_tx_valid,
  output logic [2175:0]      far_rx_data,
  output logic [271:0]       far_rx_valid,
  output logic [271:0][3:0]  far_rx_delay,

  // lanes, far die to DUT
  input  logic [2175:0]      far_tx_data,
  input  logic [271:0]       far_tx_valid,
  output logic [2175:0]      dut_rx_data,
  output logic [271:0]       dut_rx_valid,

  // sideband, DUT to far die
  input  logic [31:0]        dut_sb_tx_data,
  input  logic               dut_sb_tx_valid,
  output logic               dut_sb_tx_ready,
  output logic [31:0]        far_sb_rx_data,
  output logic               far_sb_rx_valid,

  // sideband, far die to DUT
  input  logic [31:0]        far_sb_tx_data,
  input  logic               far_sb_tx_valid,
  output logic               far_sb_tx_ready,
  output logic [31:0]        dut_sb_rx_data,
  output logic               dut_sb_rx_valid
);

  localparam int LANES = 272;
  localparam int HISTORY = 64;
  localparam int TO_FAR_MAX_DELAY = 15;

  typedef struct {
    logic [31:0] data;
    longint unsigned due;
  } sideband_word_t;

  // Per-lane settings, one array per direction. Index 0 is DUT to far die, 1 is far die to DUT.
  int unsigned delay [2][LANES];
  int unsigned error_words [2][LANES];
  bit error_data_only [2];
  bit dead [2][LANES];
  bit dead_valid_low [2][LANES];

  // Gap point per lane: the words of each 16-word group after word gap_point arrive one cycle late, so the
  // lane's empty cycle follows that word, as when the 1 GHz PHY clock slips against the core clock
  int unsigned gap_point [2][LANES];
  int unsigned run_length [2][LANES];
  logic [7:0] held_data [2][LANES];
  bit held_valid [2][LANES];

  // Garbling of the masked bits of some lanes with random bits, in a share of the words
  logic [7:0] garble_mask [2][LANES];
  int unsigned garble_remaining [2];
  int unsigned garble_percent [2];
  int unsigned garbled [2];
  logic [63:0] garble_state;

  // Sideband settings
  int unsigned sideband_latency [2];
  int unsigned sideband_drop_count [2];
  logic [31:0] sideband_drop_mask [2];
  logic [31:0] sideband_drop_match [2];
  int unsigned sideband_dropped [2];
  int unsigned sideband_words [2];
  logic [7:0] sideband_capture_opcodes [$];
  logic [63:0] sideband_captured [$];

  longint unsigned cycle;
  logic [7:0] history_data [2][HISTORY][LANES];
  logic history_valid [2][HISTORY][LANES];
  sideband_word_t sideband_queue [2][$];
  bit sideband_dropping [2];
  bit sideband_capturing;
  logic [31:0] sideband_first_word;
  bit trace_sideband;
  int unsigned sideband_opcodes [2][256];

  initial begin
    cycle = 0;
    for (int direction = 0; direction < 2; direction++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        delay[direction][lane] = 2;
        if (direction == 0)
          far_rx_delay[lane] = 4'd2;
        error_words[direction][lane] = 0;
        dead[direction][lane] = 1'b0;
        dead_valid_low[direction][lane] = 1'b0;
        gap_point[direction][lane] = 15;
        run_length[direction][lane] = 0;
        held_data[direction][lane] = '0;
        held_valid[direction][lane] = 1'b0;
        garble_mask[direction][lane] = '0;
        for (int slot = 0; slot < HISTORY; slot++) begin
          history_data[direction][slot][lane] = '0;
          history_valid[direction][slot][lane] = 1'b0;
        end
      end
      garble_remaining[direction] = 0;
      garble_percent[direction] = 0;
      garbled[direction] = 0;
      error_data_only[direction] = 1'b0;
      sideband_latency[direction] = 4;
      sideband_drop_count[direction] = 0;
      sideband_drop_mask[direction] = '0;
      sideband_drop_match[direction] = '0;
      sideband_dropped[direction] = 0;
      sideband_words[direction] = 0;
      sideband_dropping[direction] = 1'b0;
    end
    garble_state = 64'h2545_F491_4F6C_DD1D;
    sideband_capturing = 1'b0;
    sideband_first_word = '0;
    trace_sideband = $test$plusargs("trace_sideband");
    for (int direction = 0; direction < 2; direction++)
      for (int opcode = 0; opcode < 256; opcode++)
        sideband_opcodes[direction][opcode] = 0;
    far_sb_rx_data <= '0;
    far_sb_rx_valid <= 1'b0;
    dut_sb_rx_data <= '0;
    dut_sb_rx_valid <= 1'b0;
  end

  // Settings

  task automatic set_delay(input int direction, input int lane, input int unsigned cycles);
    int unsigned limit;
    limit = (direction == 0) ? TO_FAR_MAX_DELAY : HISTORY - 1;
    if (cycles < 1 || cycles > limit)
      $error("channel: delay %0d out of range on lane %0d", cycles, lane);
    delay[direction][lane] = cycles;
    arrival_stale[direction] = 1'b1;

    // Report the DUT-to-far delays so that the far die can deskew
    if (direction == 0)
      far_rx_delay[lane] = 4'(cycles);
  endtask

  task automatic inject_errors(input int direction, input int lane, input int unsigned words, input bit data_only);
    error_words[direction][lane] += words;
    error_data_only[direction] = data_only;
  endtask

  task automatic kill_lane(input int direction, input int lane, input bit valid_low);
    dead[direction][lane] = 1'b1;
    dead_valid_low[direction][lane] = valid_low;
  endtask

  task automatic revive_lane(input int direction, input int lane);
    dead[direction][lane] = 1'b0;
    dead_valid_low[direction][lane] = 1'b0;
  endtask

  // Move the lane's empty cycle to follow word point (0 to 15) of each 16-word group
  task automatic set_gap_point(input int direction, input int lane, input int unsigned point);
    if (point > 15)
      $error("channel: gap point %0d out of range on lane %0d", point, lane);
    gap_point[direction][lane] = point;
    arrival_stale[direction] = 1'b1;
  endtask

  // Replace the bits of mask on a lane with random bits, in percent of the next words
  task automatic garble_lane(input int direction, input int lane, input logic [7:0] mask);
    garble_mask[direction][lane] = mask;
  endtask

  task automatic garble_words(input int direction, input int unsigned words, input int unsigned percent);
    garble_remaining[direction] = words;
    garble_percent[direction] = percent;
  endtask

  function automatic logic [31:0] garble_random();
    garble_state ^= garble_state << 13;
    garble_state ^= garble_state >> 7;
    garble_state ^= garble_state << 17;
    return garble_state[63:32];
  endfunction

  // Cycles from a word at the input to its last lane at the output, for the word at place index of its group.
  // The testbench asks for it in every cycle, so the 16 values of a direction are kept and found again only
  // after a delay or a gap point of that direction changed.
  int unsigned arrival [2][16];
  bit arrival_stale [2];

  initial arrival_stale = '{1'b1, 1'b1};

  function automatic int unsigned arrival_delay(input int direction, input int unsigned index);
    int unsigned latest;
    int unsigned lane_delay;
    if (arrival_stale[direction]) begin
      for (int place = 0; place < 16; place++) begin
        latest = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          lane_delay = delay[direction][lane] + ((place > gap_point[direction][lane]) ? 1 : 0);
          if (lane_delay > latest)
            latest = lane_delay;
        end
        arrival[direction][place] = latest;
      end
      arrival_stale[direction] = 1'b0;
    end
    return arrival[direction][index];
  endfunction

  task automatic drop_sideband(input int direction, input int unsigned count, input logic [31:0] mask,
                               input logic [31:0] match);
    sideband_drop_count[direction] = count;
    sideband_drop_mask[direction] = mask;
    sideband_drop_match[direction] = match;
  endtask

  // Divert DUT messages with one of these opcodes to the testbench instead of the far die
  task automatic capture_sideband(input logic [7:0] opcode);
    sideband_capture_opcodes.push_back(opcode);
  endtask

  // Queue a message to the DUT between two messages of the far die
  task automatic inject_sideband(input logic [63:0] message);
    sideband_word_t entry;
    while (sideband_words[1] % 2 != 0)
      @(posedge clk);
    entry.due = cycle + sideband_latency[1];
    entry.data = message[63:32];
    sideband_queue[1].push_back(entry);
    entry.data = message[31:0];
    sideband_queue[1].push_back(entry);
  endtask

  // Unpack and pack the lane buses once, so the delay lines index bytes and not wide vectors
  logic [7:0] lane_in_data [2][LANES];
  logic lane_in_valid [2][LANES];
  logic [7:0] lane_out_data [2][LANES];
  logic lane_out_valid [2][LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_bytes
    assign lane_in_data[0][lane] = dut_tx_data[8*lane +: 8];
    assign lane_in_valid[0][lane] = dut_tx_valid[lane];
    assign lane_in_data[1][lane] = far_tx_data[8*lane +: 8];
    assign lane_in_valid[1][lane] = far_tx_valid[lane];
    assign far_rx_data[8*lane +: 8] = lane_out_data[0][lane];
    assign far_rx_valid[lane] = lane_out_valid[0][lane];
    assign dut_rx_data[8*lane +: 8] = lane_out_data[1][lane];
    assign dut_rx_valid[lane] = lane_out_valid[1][lane];
  end

  // Lane delay lines
  logic [5:0] write_slot;
  logic [31:0] staged_sideband_data [2];
  logic staged_sideband_valid [2];

  initial begin
    write_slot = '0;
    for (int direction = 0; direction < 2; direction++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_out_data[direction][lane] <= '0;
        lane_out_valid[direction][lane] <= 1'b0;
      end
      staged_sideband_data[direction] = '0;
      staged_sideband_valid[direction] = 1'b0;
    end
  end

  always @(posedge clk) begin
    logic [7:0] word;
    logic valid;
    logic data_flit;
    logic garble;
    logic [7:0] moved_data;
    logic moved_valid;
    logic [5:0] read_slot;
    logic [7:0] next_data [2][LANES];
    logic next_valid [2][LANES];

    cycle <= cycle + 1;
    for (int direction = 0; direction < 2; direction++) begin

      // Store this cycle's words, corrupting where asked. The data-flit test reads the type bits on physical lane 0.
      data_flit = lane_in_valid[direction][0] && lane_in_data[direction][0][1:0] == 2'd1;
      garble = 1'b0;
      if (lane_in_valid[direction][0] && garble_remaining[direction] != 0) begin
        garble_remaining[direction]--;
        garble = garble_random() % 100 < garble_percent[direction];
        if (garble)
          garbled[direction]++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        word = lane_in_data[direction][lane];
        valid = lane_in_valid[direction][lane];
        if (valid && error_words[direction][lane] != 0 &&
            (data_flit || !error_data_only[direction])) begin
          word = word ^ 8'h5A;
          error_words[direction][lane]--;
        end
        if (valid && garble)
          word = (word & ~garble_mask[direction][lane]) | (8'(garble_random()) & garble_mask[direction][lane]);

        // Hold the words after the gap point for one cycle, and every word behind a held one, so that order is
        // kept; the next empty input cycle lets the held word out
        moved_valid = held_valid[direction][lane];
        moved_data = held_data[direction][lane];
        held_valid[direction][lane] = 1'b0;
        if (valid && (run_length[direction][lane] > gap_point[direction][lane] || moved_valid)) begin
          held_valid[direction][lane] = 1'b1;
          held_data[direction][lane] = word;
        end else if (!moved_valid) begin
          moved_valid = valid;
          moved_data = word;
        end
        run_length[direction][lane] = valid ? run_length[direction][lane] + 1 : 0;
        history_data[direction][write_slot][lane] = moved_data;
        history_valid[direction][write_slot][lane] = moved_valid;
      end

      // Present each lane's word after its own delay
      for (int lane = 0; lane < LANES; lane++) begin
        read_slot = write_slot + 6'd1 - 6'(delay[direction][lane]);
        next_valid[direction][lane] = history_valid[direction][read_slot][lane] &&
                                      !(dead[direction][lane] && dead_valid_low[direction][lane]);
        next_data[direction][lane] = dead[direction][lane] ? 8'($urandom) : history_data[direction][read_slot][lane];
      end
    end

    // Present in the edge's update region, as a flip-flop would
    lane_out_data <= next_data;
    lane_out_valid <= next_valid;
    write_slot = write_slot + 6'd1;
  end

  // Sideband, each direction a queue with a fixed latency that takes a word in every cycle
  assign dut_sb_tx_ready = 1'b1;
  assign far_sb_tx_ready = 1'b1;

  always @(posedge clk) begin
    logic [31:0] word;
    logic valid;
    sideband_word_t entry;

    for (int direction = 0; direction < 2; direction++) begin
      word = (direction == 0) ? dut_sb_tx_data : far_sb_tx_data;
      valid = (direction == 0) ? (dut_sb_tx_valid && dut_sb_tx_ready) : (far_sb_tx_valid && far_sb_tx_ready);

      // Print every word with +trace_sideband
      if (valid && trace_sideband)
        $display("%0t sideband %s word %0d: %08h", $time, (direction == 0) ? "to far die" : "to DUT",
                 sideband_words[direction] % 2, word);

      // Drop a whole message of two words when its first word matches, or hand it to the testbench
      if (valid) begin
        if (sideband_words[direction] % 2 == 0) begin
          sideband_opcodes[direction][word[31:24]]++;
          sideband_dropping[direction] = sideband_drop_count[direction] != 0 &&
                                         (word & sideband_drop_mask[direction]) == sideband_drop_match[direction];
          if (direction == 0) begin
            sideband_capturing = 1'b0;
            foreach (sideband_capture_opcodes[index])
              if (word[31:24] == sideband_capture_opcodes[index])
                sideband_capturing = 1'b1;
            sideband_first_word = word;
          end
        end
        if (direction == 0 && sideband_capturing) begin
          if (sideband_words[direction] % 2 == 1)
            sideband_captured.push_back({sideband_first_word, word});
        end else if (sideband_dropping[direction]) begin
          if (sideband_words[direction] % 2 == 1) begin
            sideband_drop_count[direction]--;
            sideband_dropped[direction]++;
          end
        end else begin
          entry.data = word;
          entry.due = cycle + sideband_latency[direction];
          sideband_queue[direction].push_back(entry);
        end
        sideband_words[direction]++;
      end
    end

    // Deliver one word per cycle once it is due
    for (int direction = 0; direction < 2; direction++) begin
      staged_sideband_valid[direction] = 1'b0;
      if (sideband_queue[direction].size() != 0 && sideband_queue[direction][0].due <= cycle) begin
        entry = sideband_queue[direction].pop_front();
        staged_sideband_data[direction] = entry.data;
        staged_sideband_valid[direction] = 1'b1;
      end
    end

    far_sb_rx_data <= staged_sideband_data[0];
    far_sb_rx_valid <= staged_sideband_valid[0];
    dut_sb_rx_data <= staged_sideband_data[1];
    dut_sb_rx_valid <= staged_sideband_valid[1];
  end

endmodule
