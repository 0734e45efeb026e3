// RX lane remap

module d2d_rx_remap
  import d2d_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [8*PHYS_LANES-1:0]  lane_words,
  input  logic                     read_enable,
  input  logic [1:0]               pending_write,
  input  logic [13:0]              pending_data,
  input  logic                     map_load,
  output logic [13:0]              active_map [2],
  output logic [13:0]              pending_map [2],
  output logic [PHYS_LANES-1:0]    lane_used,
  output logic [SLICE_BITS-1:0]    r3_data,
  output logic                     r3_valid
);

  localparam int HALF_LANES = DATA_LANES / 2;

  // map a half position to its physical lane
  function automatic int physical_lane(input int half, input int position);
    if (half == 0) begin
      return position;
    end
    return PHYS_LANES - 1 - position;
  endfunction

  logic [SLICE_BITS-1:0] remapped;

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

  // shift each logical lane by 0, 1 or 2
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [6:0] bad_low;
    logic [6:0] bad_high;
    assign bad_low = active_map[h][6:0];
    assign bad_high = active_map[h][13:7];

    for (genvar l = 0; l < HALF_LANES; l++) begin : g_lane
      localparam int P0 = physical_lane(h, l);
      localparam int P1 = physical_lane(h, l + 1);
      localparam int P2 = physical_lane(h, l + 2);
      logic shift_0;
      logic shift_1;
      logic shift_2;
      assign shift_0 = 7'(l) < bad_low;
      assign shift_1 = ~shift_0 & (7'(l + 1) < bad_high);
      assign shift_2 = ~shift_0 & ~shift_1;
      assign remapped[8*(h*HALF_LANES+l) +: 8] = ({8{shift_0}} & lane_words[8*P0 +: 8])
                                               | ({8{shift_1}} & lane_words[8*P1 +: 8])
                                               | ({8{shift_2}} & lane_words[8*P2 +: 8]);
    end

    // flag the positions in use
    for (genvar q = 0; q < HALF_POSITIONS; q++) begin : g_used
      logic by_shift_0;
      logic by_shift_1;
      logic by_shift_2;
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
      assign lane_used[physical_lane(h, q)] = by_shift_0 | by_shift_1 | by_shift_2;
    end
  end

  // register the slice (R3)
  always_ff @(posedge clk) begin
    r3_data <= remapped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= read_enable;
    end
  end

endmodule
