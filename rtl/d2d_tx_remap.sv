// TX output stage

module d2d_tx_remap
  import d2d_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_core_n,
  input  logic                     test_enable,
  input  logic                     position_0,
  input  logic                     position_3,
  input  logic [SLICE_BITS-1:0]    t5_data,
  input  logic                     t5_valid,
  input  logic [SLICE_BITS-1:0]    replay_data,
  input  logic                     replay_valid,
  input  logic                     word_slot,
  input  logic [15:0]              tx_lwc,
  input  logic                     train,
  input  logic [PHYS_LANES-1:0]    lane_on,
  input  logic [7:0]               ack,
  input  logic                     ack_valid,
  input  logic                     nak,
  input  logic [1:0]               pending_write,
  input  logic [13:0]              pending_data,
  input  logic                     map_load,
  output logic [13:0]              active_map [2],
  output logic [13:0]              pending_map [2],
  output logic                     slot_error,
  output logic [8*PHYS_LANES-1:0]  phy_tx_data,
  output logic [PHYS_LANES-1:0]    phy_tx_valid
);

  localparam int HALF_LANES = DATA_LANES / 2;

  // compute the flit CRC of an idle flit
  function automatic logic [31:0] idle_crc();
    logic [31:0] remainder;
    remainder = 32'hFFFF_FFFF;
    for (int i = 0; i < MODULES * SLICE_BITS; i++) begin
      if (remainder[31]) begin
        remainder = {remainder[30:0], 1'b0} ^ CRC32_POLY;
      end else begin
        remainder = {remainder[30:0], 1'b0};
      end
    end
    return remainder;
  endfunction

  // compute the header CRC-8 over bits 23 to 12
  function automatic logic [7:0] header_crc(input logic [11:0] fields);
    logic [7:0] remainder;
    logic feedback;
    remainder = 8'h00;
    for (int i = 11; i >= 0; i--) begin
      feedback = remainder[7] ^ fields[i];
      remainder = {remainder[6:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ CRC8_POLY;
      end
    end
    return remainder;
  endfunction

  // Compute the CRC term of the header bits 31 to 12 for one set of ACK
  // fields: the zero-initialised CRC-32 of a flit that is zero elsewhere.
  function automatic logic [31:0] ack_crc(input logic [9:0] fields);
    logic [31:0] header;
    logic [31:0] remainder;
    logic feedback;
    header = {header_crc({2'b00, fields}), 2'b00, fields, 12'h000};
    remainder = '0;
    for (int i = 0; i < MODULES * SLICE_BITS; i++) begin
      feedback = remainder[31];
      if (i < 32) begin
        feedback = feedback ^ header[8 * (i / 8) + 7 - (i % 8)];
      end
      remainder = {remainder[30:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ CRC32_POLY;
      end
    end
    return remainder;
  endfunction

  // pick the ACK fields that reach one bit of the term
  function automatic logic [9:0] ack_row(input int out_bit);
    logic [9:0] row;
    logic [31:0] column;
    for (int i = 0; i < 10; i++) begin
      column = ack_crc(10'(1) << i);
      row[i] = column[out_bit];
    end
    return row;
  endfunction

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

  // map a half position to its physical lane
  function automatic int physical_lane(input int half, input int position);
    if (half == 0) begin
      return position;
    end
    return PHYS_LANES - 1 - position;
  endfunction

  localparam logic [31:0] IDLE_CRC = idle_crc();

  logic [SLICE_BITS-1:0] idle_data;
  logic [SLICE_BITS-1:0] selected;
  logic [SLICE_BITS-1:0] flit;
  logic [11:0] ack_fields;
  logic [31:0] ack_term;
  logic [9:0] term_fields;
  logic term_enable;
  logic [PHYS_LANES-1:0] lane_used;
  logic [PHYS_LANES-1:0] valid;
  logic fixed_word;
  logic [7:0] fixed_byte;
  logic [63:0] pattern_basis;

  // hold the active and pending maps
  for (genvar h = 0; h < 2; h++) begin : g_map
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_map[h] <= MAP_IDENTITY;
      end else if (pending_write[h]) begin
        pending_map[h] <= pending_data;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_map[h] <= MAP_IDENTITY;
      end else if (map_load) begin
        active_map[h] <= pending_map[h];
      end
    end
  end

  // build the idle flit
  always_comb begin
    idle_data = '0;
    if (position_3) begin
      idle_data[SLICE_BITS-1 -: 32] = IDLE_CRC;
    end
  end

  // select a new, replayed or idle flit
  always_comb begin
    if (t5_valid) begin
      selected = t5_data;
    end else if (replay_valid) begin
      selected = replay_data;
    end else begin
      selected = idle_data;
    end
  end

  assign slot_error = (t5_valid & replay_valid) | ((t5_valid | replay_valid) & ~word_slot);

  // insert the ACK fields and header CRC-8 at position 0
  assign ack_fields = {2'b00, nak, ack_valid, ack};

  // The flit CRC was formed with the ACK fields as zero, so position 3 adds
  // their term to the CRC field here. Each term bit is an XOR of at most
  // seven fields. The fields are gated with a copy of the position flag of
  // its own, to keep these loads off the flag that steers the CRC trees.
  always_ff @(posedge clk) begin
    term_enable <= position_3;
  end

  assign term_fields = ack_fields[9:0] & {10{term_enable}};

  for (genvar o = 0; o < 32; o++) begin : g_ack_term
    localparam logic [9:0] ROW = ack_row(o);
    assign ack_term[o] = ^(term_fields & ROW);
  end

  always_comb begin
    flit = selected;
    if (position_0) begin
      flit[31:12] = {header_crc(ack_fields), ack_fields};
    end
    flit[SLICE_BITS-1 -: 32] = selected[SLICE_BITS-1 -: 32] ^ ack_term;
  end

  // select the marker and count bytes
  assign fixed_word = tx_lwc[7:1] == 7'd0;
  assign fixed_byte = tx_lwc[0] ? tx_lwc[15:8] : MARKER_BYTE;

  // Run the pattern basis at the TX lwc: one generator per bit of the
  // lane position from that bit's seed, and one from 16'h5A5A. The PRBS
  // is linear, so each lane adds the bytes of its own position bits. The
  // seed is loaded at the word after the marker, and every other word
  // steps, so the state needs no reset.
  for (genvar g = 0; g < 8; g++) begin : g_basis
    localparam logic [22:0] SEED = (g == 7) ? 23'h005A5A : 23'(1) << (16 + g);
    logic [22:0] state;
    logic [30:0] next;

    assign next = prbs_step(state);
    assign pattern_basis[8*g +: 8] = next[7:0];

    always_ff @(posedge clk) begin
      if (word_slot) begin
        if (tx_lwc[7:0] == 8'd1) begin
          state <= SEED;
        end else begin
          state <= next[30:8];
        end
      end
    end
  end

  // build each physical lane
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [6:0] bad_low;
    logic [6:0] bad_high;
    assign bad_low = active_map[h][6:0];
    assign bad_high = active_map[h][13:7];

    for (genvar q = 0; q < HALF_POSITIONS; q++) begin : g_lane
      localparam int P = physical_lane(h, q);
      localparam int L0 = h * HALF_LANES + ((q < HALF_LANES) ? q : HALF_LANES - 1);
      localparam int L1 = h * HALF_LANES + ((q >= 1 && q <= HALF_LANES) ? q - 1 : 0);
      localparam int L2 = h * HALF_LANES + ((q >= 2) ? q - 2 : 0);
      localparam logic [6:0] POSITION = 7'(P);
      logic by_shift_0;
      logic by_shift_1;
      logic by_shift_2;
      logic [7:0] lane_data;
      logic [7:0] pattern;
      logic [7:0] lane_pattern;
      logic [7:0] out_byte;
      logic [7:0] out_register;
      logic lane_clk;
      logic gate_enable;

      // select the logical lane
      if (q < HALF_LANES) begin : g_s0
        assign by_shift_0 = 7'(q) < bad_low;
      end else begin : g_n0
        assign by_shift_0 = 1'b0;
      end
      if (q >= 1 && q <= HALF_LANES) begin : g_s1
        assign by_shift_1 = (7'(q - 1) >= bad_low) & (7'(q) < bad_high);
      end else begin : g_n1
        assign by_shift_1 = 1'b0;
      end
      if (q >= 2) begin : g_s2
        assign by_shift_2 = (7'(q - 2) >= bad_low) & (7'(q) > bad_high);
      end else begin : g_n2
        assign by_shift_2 = 1'b0;
      end
      assign lane_used[P] = by_shift_0 | by_shift_1 | by_shift_2;
      assign lane_data = ({8{by_shift_0}} & flit[8*L0 +: 8])
                       | ({8{by_shift_1}} & flit[8*L1 +: 8])
                       | ({8{by_shift_2}} & flit[8*L2 +: 8]);

      // combine the pattern of this lane
      always_comb begin
        lane_pattern = pattern_basis[56 +: 8];
        for (int i = 0; i < 7; i++) begin
          if (POSITION[i]) begin
            lane_pattern = lane_pattern ^ pattern_basis[8*i +: 8];
          end
        end
      end

      assign pattern = fixed_word ? fixed_byte : lane_pattern;

      assign out_byte = (train | ~lane_used[P]) ? pattern : lane_data;

      // register the lane word, gated with the lane
      assign gate_enable = lane_on[P] | ~rst_n;

      d2d_clock_gate u_gate (
        .clk(clk),
        .enable(gate_enable),
        .test_enable(test_enable),
        .gated_clk(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        out_register <= out_byte;
      end

      assign phy_tx_data[8*P +: 8] = out_register;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[P] <= 1'b0;
        end else begin
          valid[P] <= word_slot & lane_on[P];
        end
      end
    end
  end

  // force valid low during the raw reset
  assign phy_tx_valid = valid & {PHYS_LANES{rst_core_n}};

endmodule
