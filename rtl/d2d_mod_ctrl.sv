// Partition control

module d2d_mod_ctrl
  import d2d_pkg::*;
#(
  parameter int LANE_GROUPS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              mod_pos,
  input  logic                    t2m_rx_train,
  input  logic                    t2m_tx_go,
  input  logic                    align_arm,
  input  logic                    rx_rd_go,
  input  logic [3:0]              t2m_rx_gap,
  input  logic [LANE_GROUPS-1:0]  lane_align_arm,
  input  logic [LANE_GROUPS-1:0]  lane_rx_rd_go,
  input  logic                    t2m_csr_valid,
  input  logic                    t2m_csr_write,
  input  logic [7:0]              t2m_csr_addr,
  input  logic [15:0]             t2m_csr_wdata,
  output logic                    m2t_mark_first,
  output logic                    m2t_mark_last,
  output logic [3:0]              m2t_gap_dist,
  output logic                    m2t_lane_err,
  output logic [7:0]              m2t_rx_count,
  output logic                    m2t_csr_rvalid,
  output logic [15:0]             m2t_csr_rdata,
  input  logic [PHYS_LANES-1:0]   marker_write,
  input  logic [PHYS_LANES-1:0]   word_write,
  input  logic [PHYS_LANES-1:0]   lane_error,
  input  logic [PHYS_LANES-1:0]   lane_lock,
  input  logic [PHYS_LANES-1:0]   fifo_error,
  input  logic [PHYS_LANES-1:0]   marker_miss,
  input  logic [8*PHYS_LANES-1:0] error_count,
  input  logic [39:0]             count_words,
  input  logic [PHYS_LANES-1:0]   rx_lane_used,
  input  logic                    slot_error,
  input  logic [13:0]             rx_active_map [2],
  input  logic [13:0]             rx_pending_map [2],
  input  logic [13:0]             tx_active_map [2],
  input  logic [13:0]             tx_pending_map [2],
  input  logic [7:0]              next_sequence,
  output logic [PHYS_LANES-1:0]   rx_lane_on,
  output logic [PHYS_LANES-1:0]   tx_lane_on,
  output logic [PHYS_LANES-1:0]   rx_restart,
  output logic [PHYS_LANES-1:0]   pattern_on,
  output logic [PHYS_LANES-1:0]   error_count_clear,
  output logic [PHYS_LANES-1:0]   fifo_error_clear,
  output logic                    read_enable,
  output logic                    read_count_load,
  output logic [LANE_GROUPS-1:0]  lane_read_enable,
  output logic [LANE_GROUPS-1:0]  lane_read_marker,
  output logic [LANE_GROUPS-1:0]  lane_read_count_load,
  output logic [LANE_GROUPS-1:0]  lane_read_fixed,
  output logic [7:0]              fixed_byte,
  output logic [63:0]             pattern_basis,
  output logic                    word_slot,
  output logic [15:0]             tx_lwc,
  output logic [1:0]              rx_pending_write,
  output logic [1:0]              tx_pending_write,
  output logic [13:0]             pending_data,
  output logic                    rx_map_load,
  output logic                    tx_map_load,
  output logic                    sequence_load,
  output logic [7:0]              sequence_data,
  output logic                    position_0,
  output logic                    position_1,
  output logic                    position_2,
  output logic                    position_3
);

  localparam int MASK_REGS = (PHYS_LANES + 15) / 16;
  localparam int GROUP_LANES = (PHYS_LANES + LANE_GROUPS - 1) / LANE_GROUPS;
  localparam int LAST_SLOT = SLOTS - 1;
  localparam logic [PHYS_LANES-1:0] LANE_ON_RESET = {{(PHYS_LANES - 36){1'b1}}, 4'b0000, 32'hFFFF_FFFF};

  // step the PRBS-23 eight times
  function automatic logic [30:0] prbs_step(input logic [22:0] state);
    logic [22:0] next;
    logic [7:0] pattern;
    logic feedback;
    next = state;
    for (int k = 0; k < 8; k++) begin
      feedback = next[22] ^ next[17];
      pattern[k] = feedback;
      next = {next[21:0], feedback};
    end
    return {next, pattern};
  endfunction

  // add two counts, saturating at three
  function automatic logic [1:0] add_saturated(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return sum[2] ? 2'd3 : sum[1:0];
  endfunction

  // tell whether three lanes of a half are set, through a balanced tree
  function automatic logic three_lanes(input logic [HALF_POSITIONS-1:0] lanes);
    logic [1:0] count [64];
    for (int i = 0; i < 64; i++) begin
      count[i] = (i < HALF_POSITIONS) ? {1'b0, lanes[i]} : 2'd0;
    end
    for (int width = 32; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        count[i] = add_saturated(count[2*i], count[2*i+1]);
      end
    end
    return count[0] == 2'd3;
  endfunction

  // name the register addresses
  localparam logic [7:0] ADDR_RX_LANE_ON = 8'h00;
  localparam logic [7:0] ADDR_TX_LANE_ON = 8'h08;
  localparam logic [7:0] ADDR_ACTIVE_MAP = 8'h10;
  localparam logic [7:0] ADDR_PENDING_MAP = 8'h14;
  localparam logic [7:0] ADDR_RX_SWITCH_W = 8'h18;
  localparam logic [7:0] ADDR_TX_SWITCH_W = 8'h19;
  localparam logic [7:0] ADDR_SWITCH_CTRL = 8'h1A;
  localparam logic [7:0] ADDR_TX_SEQ = 8'h1B;
  localparam logic [7:0] ADDR_RX_LWC = 8'h1C;
  localparam logic [7:0] ADDR_TX_LWC = 8'h1D;
  localparam logic [7:0] ADDR_STATUS = 8'h1E;
  localparam logic [7:0] ADDR_RX_LOCK = 8'h20;
  localparam logic [7:0] ADDR_RX_FIFO_ERR = 8'h28;
  localparam logic [7:0] ADDR_RX_MARK_MISS = 8'h30;
  localparam logic [7:0] ADDR_RX_ERR_CNT = 8'h40;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [7:0]  read_addr;
  logic [15:0] request_wdata;
  logic        write;
  logic        read;
  logic [15:0] read_value;
  logic [4:0]  tx_slot;
  logic        tx_run;
  logic [15:0] tx_next;
  logic        rx_run;
  logic [3:0]  rx_gap;
  logic        gap_due;
  logic        count_load_due;
  logic [15:0] rx_lwc;
  logic [15:0] rx_next;
  logic        rx_run_next;
  logic [15:0] rx_lwc_next;
  logic        count_load_due_next;
  logic        read_enable_next;
  logic        count_load_next;
  logic [7:0]  count_high;
  logic        rx_train;
  logic        read_count_word;
  logic [7:0]  count_selected;
  logic [6:0]  read_index;
  logic [15:0] rx_switch_word;
  logic [15:0] tx_switch_word;
  logic [15:0] rx_switch_less;
  logic [15:0] tx_switch_less;
  logic        rx_arm;
  logic        tx_arm;
  logic        rx_switch;
  logic        tx_switch;
  logic [PHYS_LANES-1:0] rx_lane_on_last;
  logic [PHYS_LANES-1:0] lane_enabled;
  logic [PHYS_LANES-1:0] lane_starting;
  logic [PHYS_LANES-1:0] starting_restart;
  logic [PHYS_LANES-1:0] lane_arm;
  logic [PHYS_LANES-1:0] lane_go;
  logic [PHYS_LANES-1:0] watched;
  logic [PHYS_LANES-1:0] marker_seen;
  logic [PHYS_LANES-1:0] marker_seen_next;
  logic        watching;
  logic [PHYS_LANES-1:0] seen_watched;
  logic        first_marker;
  logic        first_sent;
  logic        all_markers;
  logic        markers_complete;
  logic [PHYS_LANES-1:0] last_lanes;
  logic        last_written;
  logic        gap_counting;
  logic [3:0]  gap_distance;
  logic [16*MASK_REGS-1:0] rx_on_padded;
  logic [16*MASK_REGS-1:0] tx_on_padded;
  logic [16*MASK_REGS-1:0] lock_padded;
  logic [16*MASK_REGS-1:0] fifo_error_padded;
  logic [PHYS_LANES-1:0] mark_miss;
  logic [16*MASK_REGS-1:0] mark_miss_padded;
  logic [8*128-1:0] error_count_padded;

  // register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= t2m_csr_valid;
    end
  end

  // The read select takes its own copy of the address, apart from the
  // write decodes of every lane.
  always_ff @(posedge clk) begin
    request_write <= t2m_csr_write;
    request_addr <= t2m_csr_addr;
    read_addr <= t2m_csr_addr;
    request_wdata <= t2m_csr_wdata;
  end

  assign write = request_valid & request_write;
  assign read = request_valid & ~request_write;

  // hold the lane enables
  for (genvar p = 0; p < PHYS_LANES; p++) begin : g_lane_on
    localparam logic [7:0] REG = 8'(p / 16);

    // take the arm and the schedule start of the lane's group
    assign lane_arm[p] = lane_align_arm[p / GROUP_LANES];
    assign lane_go[p] = lane_rx_rd_go[p / GROUP_LANES];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rx_lane_on[p] <= LANE_ON_RESET[p];
        tx_lane_on[p] <= LANE_ON_RESET[p];
      end else if (write) begin
        if (request_addr == ADDR_RX_LANE_ON + REG) begin
          rx_lane_on[p] <= request_wdata[p % 16];
        end
        if (request_addr == ADDR_TX_LANE_ON + REG) begin
          tx_lane_on[p] <= request_wdata[p % 16];
        end
      end
    end

    // decode the per-lane clears
    assign error_count_clear[p] = lane_arm[p] | lane_starting[p]
                                  | (write & (request_addr == ADDR_RX_ERR_CNT + 8'(p)));
    assign fifo_error_clear[p] = lane_arm[p] | lane_starting[p]
                                 | (write & (request_addr == ADDR_RX_FIFO_ERR + REG) & request_wdata[p % 16]);
  end

  // record the lanes whose aligning read found no marker
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_miss <= '0;
    end else begin
      mark_miss <= (mark_miss & ~lane_arm) | marker_miss;
    end
  end

  // restart a lane when it is enabled, at an arm and when the schedule starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_lane_on_last <= LANE_ON_RESET;
    end else begin
      rx_lane_on_last <= rx_lane_on;
    end
  end

  assign lane_enabled = rx_lane_on & ~rx_lane_on_last;
  assign rx_restart = lane_enabled | starting_restart | lane_arm | lane_go;

  // A lane enabled under traffic, a spare for a commit, may come on before
  // the far die sends on it. Until it locks, hide its errors and restart
  // it after each one, so that it aligns on the first marker it really
  // receives. An arm or the schedule start ends this, so that training
  // judges every lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_starting <= '0;
    end else begin
      lane_starting <= (lane_enabled | (lane_starting & ~lane_lock)) & rx_lane_on & ~lane_arm & ~lane_go;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starting_restart <= '0;
    end else begin
      starting_restart <= lane_error & lane_starting;
    end
  end

  // Register the RX training flag once, to keep the port off the marker
  // watch and the lane checkers. The top sends it early by this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_train <= 1'b0;
    end else begin
      rx_train <= t2m_rx_train;
    end
  end

  assign pattern_on = {PHYS_LANES{rx_train}} | ~rx_lane_used;

  // Count TX slots and words. The word slot flag is a register of its
  // own, because it reaches every TX lane and the map switch compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_run <= 1'b0;
      tx_slot <= '0;
      tx_lwc <= '0;
      word_slot <= 1'b0;
    end else if (t2m_tx_go) begin
      tx_run <= 1'b1;
      tx_slot <= '0;
      tx_lwc <= '0;
      word_slot <= 1'b1;
    end else if (tx_run) begin
      tx_lwc <= tx_next;
      if (tx_slot == 5'(LAST_SLOT)) begin
        tx_slot <= '0;
        word_slot <= 1'b1;
      end else begin
        tx_slot <= tx_slot + 1'b1;
        word_slot <= tx_slot != 5'(LAST_SLOT - 1);
      end
    end
  end

  assign tx_next = tx_lwc + 16'(word_slot);

  // schedule the RX reads
  assign rx_next = rx_lwc + 16'(read_enable);

  // vote lwc[15:8] over lanes 0 to 4
  for (genvar b = 0; b < 8; b++) begin : g_majority
    logic [4:0] votes;
    assign votes = {count_words[32 + b], count_words[24 + b], count_words[16 + b], count_words[8 + b], count_words[b]};
    assign count_high[b] = (votes[0] & votes[1] & votes[2])
                         | (votes[0] & votes[1] & votes[3])
                         | (votes[0] & votes[1] & votes[4])
                         | (votes[0] & votes[2] & votes[3])
                         | (votes[0] & votes[2] & votes[4])
                         | (votes[0] & votes[3] & votes[4])
                         | (votes[1] & votes[2] & votes[3])
                         | (votes[1] & votes[2] & votes[4])
                         | (votes[1] & votes[3] & votes[4])
                         | (votes[2] & votes[3] & votes[4]);
  end

  // Carry the voted count byte to R4, so that the top's RX count copy takes
  // the same byte as the partitions and not logical lane 0 alone.
  logic [7:0] count_r3;

  always_ff @(posedge clk) begin
    count_r3 <= count_high;
    m2t_rx_count <= count_r3;
  end

  // Compute the next schedule state. An arm stops the schedule until the
  // next start, because after a retrain the far die's TX count may have
  // restarted, and reads on the old schedule would count errors.
  always_comb begin
    rx_run_next = rx_run;
    rx_lwc_next = rx_lwc;
    count_load_due_next = count_load_due;
    if (rx_rd_go) begin
      rx_run_next = 1'b1;
      rx_lwc_next = '0;
      count_load_due_next = 1'b1;
    end else if (align_arm) begin
      rx_run_next = 1'b0;
      count_load_due_next = 1'b0;
    end else if (rx_run) begin
      if (read_count_load) begin
        rx_lwc_next = {count_high, rx_next[7:0]};
        count_load_due_next = 1'b0;
      end else begin
        rx_lwc_next = rx_next;
      end
    end
  end

  // Leave one idle read cycle after each word whose lwc[3:0] is the gap
  // phase G. The phase is registered once, since the top holds it from
  // before the schedule starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_gap <= 4'd15;
    end else begin
      rx_gap <= t2m_rx_gap;
    end
  end

  assign gap_due = read_enable & (rx_lwc[3:0] == rx_gap);
  assign read_enable_next = rx_run_next & (rx_rd_go | ~gap_due);
  assign count_load_next = read_enable_next & count_load_due_next & (rx_lwc_next[7:0] == 8'd1);

  // The read strobes are registered here, because they start the deskew
  // read path. Each lane group gets its own copy, so that no strobe drives
  // all 68 lanes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_run <= 1'b0;
      rx_lwc <= '0;
      count_load_due <= 1'b0;
      read_enable <= 1'b0;
      read_count_word <= 1'b0;
      read_count_load <= 1'b0;
      lane_read_enable <= '0;
      lane_read_marker <= '1;
      lane_read_count_load <= '0;
      lane_read_fixed <= '1;
      fixed_byte <= MARKER_BYTE;
    end else begin
      rx_run <= rx_run_next;
      rx_lwc <= rx_lwc_next;
      count_load_due <= count_load_due_next;
      read_enable <= read_enable_next;
      read_count_word <= rx_lwc_next[7:0] == 8'd1;
      read_count_load <= count_load_next;
      lane_read_enable <= {LANE_GROUPS{read_enable_next}};
      lane_read_marker <= {LANE_GROUPS{rx_lwc_next[7:0] == 8'd0}};
      lane_read_count_load <= {LANE_GROUPS{count_load_next}};
      lane_read_fixed <= {LANE_GROUPS{rx_lwc_next[7:1] == 7'd0}};
      if (rx_lwc_next[0]) begin
        fixed_byte <= rx_lwc_next[15:8];
      end else begin
        fixed_byte <= MARKER_BYTE;
      end
    end
  end

  // Switch the maps at word W. The count is compared with W and W - 1
  // apart, to keep the increment out of the switch path.
  assign rx_switch = rx_arm & (read_enable ? (rx_lwc == rx_switch_less) : (rx_lwc == rx_switch_word));
  assign tx_switch = tx_arm & (word_slot ? (tx_lwc == tx_switch_less) : (tx_lwc == tx_switch_word));
  assign rx_map_load = rx_switch | (write & (request_addr == ADDR_SWITCH_CTRL) & request_wdata[2]);
  assign tx_map_load = tx_switch | (write & (request_addr == ADDR_SWITCH_CTRL) & request_wdata[3]);
  assign rx_pending_write[0] = write & (request_addr == ADDR_PENDING_MAP);
  assign rx_pending_write[1] = write & (request_addr == ADDR_PENDING_MAP + 8'd1);
  assign tx_pending_write[0] = write & (request_addr == ADDR_PENDING_MAP + 8'd2);
  assign tx_pending_write[1] = write & (request_addr == ADDR_PENDING_MAP + 8'd3);
  assign pending_data = request_wdata[13:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_switch_word <= '0;
      rx_switch_less <= '1;
      tx_switch_word <= '0;
      tx_switch_less <= '1;
    end else if (write) begin
      if (request_addr == ADDR_RX_SWITCH_W) begin
        rx_switch_word <= request_wdata;
        rx_switch_less <= request_wdata - 1'b1;
      end
      if (request_addr == ADDR_TX_SWITCH_W) begin
        tx_switch_word <= request_wdata;
        tx_switch_less <= request_wdata - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_arm <= 1'b0;
      tx_arm <= 1'b0;
    end else if (write & (request_addr == ADDR_SWITCH_CTRL)) begin
      rx_arm <= request_wdata[0];
      tx_arm <= request_wdata[1];
    end else begin
      if (rx_switch) begin
        rx_arm <= 1'b0;
      end
      if (tx_switch) begin
        tx_arm <= 1'b0;
      end
    end
  end

  // Run the pattern basis at the RX lwc: one generator per bit of the
  // lane position from that bit's seed, and one from 16'h5A5A. The seed
  // is loaded at the word after the marker, and every other read steps.
  for (genvar g = 0; g < 8; g++) begin : g_basis
    localparam logic [22:0] SEED = (g == 7) ? 23'h005A5A : 23'(1) << (16 + g);
    logic [22:0] state;
    logic [30:0] next;

    assign next = prbs_step(state);
    assign pattern_basis[8*g +: 8] = next[7:0];

    always_ff @(posedge clk) begin
      if (read_enable) begin
        if (read_count_word) begin
          state <= SEED;
        end else begin
          state <= next[30:8];
        end
      end
    end
  end

  // register the position strap
  always_ff @(posedge clk) begin
    position_0 <= mod_pos == 2'd0;
    position_1 <= mod_pos == 2'd1;
    position_2 <= mod_pos == 2'd2;
    position_3 <= mod_pos == 2'd3;
  end

  // load the TX sequence
  assign sequence_load = write & (request_addr == ADDR_TX_SEQ);
  assign sequence_data = request_wdata[7:0];

  // watch the markers of enabled lanes that carry the pattern
  assign watched = rx_lane_on & pattern_on;
  assign marker_seen_next = marker_seen | (marker_write & watched);
  assign all_markers = &(marker_seen_next | ~watched);

  // The first marker is taken at the third lane of a half. A half can
  // repair two lanes, so two early lanes may be ones that training maps
  // out, and they must not open the alignment window.
  assign seen_watched = marker_seen_next & watched;
  assign first_marker = three_lanes(seen_watched[HALF_POSITIONS-1:0])
                        | three_lanes(seen_watched[PHYS_LANES-1:HALF_POSITIONS]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watching <= 1'b0;
      marker_seen <= '0;
      markers_complete <= 1'b0;
      first_sent <= 1'b0;
      m2t_mark_first <= 1'b0;
      m2t_mark_last <= 1'b0;
    end else if (align_arm) begin
      watching <= 1'b1;
      marker_seen <= '0;
      markers_complete <= 1'b0;
      first_sent <= 1'b0;
      m2t_mark_first <= 1'b0;
      m2t_mark_last <= 1'b0;
    end else if (watching) begin
      marker_seen <= marker_seen_next;
      first_sent <= first_sent | first_marker;
      m2t_mark_first <= first_marker & ~first_sent;
      m2t_mark_last <= all_markers;
      if (all_markers) begin
        watching <= 1'b0;
        markers_complete <= 1'b1;
      end
    end else begin
      m2t_mark_first <= 1'b0;
      m2t_mark_last <= 1'b0;
    end
  end

  // Measure the gap distance of the lanes whose marker completed the set:
  // count the words that all of them write after it, up to the first cycle
  // in which one of them writes none, and stop at 15.
  assign last_written = &(word_write | ~last_lanes);

  always_ff @(posedge clk) begin
    if (watching & all_markers) begin
      last_lanes <= marker_write & watched & ~marker_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_counting <= 1'b0;
      gap_distance <= 4'd15;
    end else if (align_arm) begin
      gap_counting <= 1'b0;
      gap_distance <= 4'd15;
    end else if (watching & all_markers) begin
      gap_counting <= 1'b1;
      gap_distance <= 4'd0;
    end else if (gap_counting) begin
      if (last_written) begin
        gap_distance <= gap_distance + 1'b1;
      end
      if (~last_written | (gap_distance == 4'd14)) begin
        gap_counting <= 1'b0;
      end
    end
  end

  // The port takes a register of its own, so that it drives the pin alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2t_gap_dist <= 4'd15;
    end else begin
      m2t_gap_dist <= gap_distance;
    end
  end

  // report lane errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2t_lane_err <= 1'b0;
    end else begin
      m2t_lane_err <= |(lane_error & ~(lane_starting | lane_enabled)) | slot_error;
    end
  end

  // select the read data
  assign rx_on_padded = (16*MASK_REGS)'(rx_lane_on);
  assign tx_on_padded = (16*MASK_REGS)'(tx_lane_on);
  assign lock_padded = (16*MASK_REGS)'(lane_lock);
  assign fifo_error_padded = (16*MASK_REGS)'(fifo_error);
  assign mark_miss_padded = (16*MASK_REGS)'(mark_miss);
  assign read_index = 7'(read_addr - ADDR_RX_ERR_CNT);
  assign error_count_padded = (8*128)'(error_count);
  assign count_selected = error_count_padded[8*read_index +: 8];

  always_comb begin
    read_value = '0;
    if (read_addr >= ADDR_RX_ERR_CNT && read_addr < ADDR_RX_ERR_CNT + 8'(PHYS_LANES)) begin
      read_value = {8'h00, count_selected};
    end
    for (int k = 0; k < MASK_REGS; k++) begin
      if (read_addr == ADDR_RX_LANE_ON + 8'(k)) begin
        read_value = rx_on_padded[16*k +: 16];
      end
      if (read_addr == ADDR_TX_LANE_ON + 8'(k)) begin
        read_value = tx_on_padded[16*k +: 16];
      end
      if (read_addr == ADDR_RX_LOCK + 8'(k)) begin
        read_value = lock_padded[16*k +: 16];
      end
      if (read_addr == ADDR_RX_FIFO_ERR + 8'(k)) begin
        read_value = fifo_error_padded[16*k +: 16];
      end
      if (read_addr == ADDR_RX_MARK_MISS + 8'(k)) begin
        read_value = mark_miss_padded[16*k +: 16];
      end
    end
    case (read_addr)
      ADDR_ACTIVE_MAP: read_value = {2'b00, rx_active_map[0]};
      ADDR_ACTIVE_MAP + 8'd1: read_value = {2'b00, rx_active_map[1]};
      ADDR_ACTIVE_MAP + 8'd2: read_value = {2'b00, tx_active_map[0]};
      ADDR_ACTIVE_MAP + 8'd3: read_value = {2'b00, tx_active_map[1]};
      ADDR_PENDING_MAP: read_value = {2'b00, rx_pending_map[0]};
      ADDR_PENDING_MAP + 8'd1: read_value = {2'b00, rx_pending_map[1]};
      ADDR_PENDING_MAP + 8'd2: read_value = {2'b00, tx_pending_map[0]};
      ADDR_PENDING_MAP + 8'd3: read_value = {2'b00, tx_pending_map[1]};
      ADDR_RX_SWITCH_W: read_value = rx_switch_word;
      ADDR_TX_SWITCH_W: read_value = tx_switch_word;
      ADDR_SWITCH_CTRL: read_value = {14'd0, tx_arm, rx_arm};
      ADDR_TX_SEQ: read_value = {8'h00, next_sequence};
      ADDR_RX_LWC: read_value = rx_lwc;
      ADDR_TX_LWC: read_value = tx_lwc;
      ADDR_STATUS: read_value = {14'd0, markers_complete, rx_run};
      default: begin
      end
    endcase
  end

  // Return read data two cycles after the request. The data register
  // loads zero between reads and has no hold path, so that it drives the
  // pin alone and is placed next to it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2t_csr_rvalid <= 1'b0;
      m2t_csr_rdata <= '0;
    end else begin
      m2t_csr_rvalid <= read;
      m2t_csr_rdata <= read ? read_value : 16'h0000;
    end
  end

endmodule
