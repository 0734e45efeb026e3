// CRC-32 of a 512-bit slice, shifted to its flit position

module d2d_crc512
  import d2d_pkg::*;
(
  input  logic [SLICE_BITS-1:0] data,
  input  logic [3:0]            position,
  output logic [31:0]           crc
);

  typedef logic [31:0][31:0] matrix_t;

  // Slice bit 8j+k enters the serial CRC as bit 8j+7-k, so it is
  // weighted by x^(32 + 511 - (8j + 7 - k)) mod G.
  function automatic logic [SLICE_BITS-1:0] tap_mask(input int out_bit);
    logic [31:0] remainder;
    logic [SLICE_BITS-1:0] mask;
    int serial;
    int byte_index;
    int bit_index;
    mask = '0;
    remainder = 32'h0000_0001;
    for (int power = 0; power < 32 + SLICE_BITS; power++) begin
      if (power >= 32) begin
        serial = 32 + SLICE_BITS - 1 - power;
        byte_index = serial / 8;
        bit_index = 7 - (serial % 8);
        mask[8 * byte_index + bit_index] = remainder[out_bit];
      end
      if (remainder[31]) begin
        remainder = {remainder[30:0], 1'b0} ^ CRC32_POLY;
      end else begin
        remainder = {remainder[30:0], 1'b0};
      end
    end
    return mask;
  endfunction

  // build the matrix of c * x^n mod G, one column per input bit
  function automatic matrix_t shift_matrix(input int unsigned n);
    matrix_t columns;
    logic [31:0] term;
    logic high;
    term = 32'd1;
    for (int unsigned k = 0; k < n; k++) begin
      high = term[31];
      term = term << 1;
      if (high) term = term ^ CRC32_POLY;
    end
    for (int i = 0; i < 32; i++) begin
      columns[i] = term;
      high = term[31];
      term = term << 1;
      if (high) term = term ^ CRC32_POLY;
    end
    return columns;
  endfunction

  // pick the row of one output bit from a matrix
  function automatic logic [31:0] matrix_row(input matrix_t columns, input int out_bit);
    logic [31:0] row;
    for (int i = 0; i < 32; i++) begin
      row[i] = columns[i][out_bit];
    end
    return row;
  endfunction

  localparam matrix_t SHIFT_1536 = shift_matrix(1536);
  localparam matrix_t SHIFT_1024 = shift_matrix(1024);
  localparam matrix_t SHIFT_512 = shift_matrix(512);

  logic [31:0] partial;

  // build one XOR tree per partial bit
  for (genvar o = 0; o < 32; o++) begin : g_bit
    localparam logic [SLICE_BITS-1:0] TAPS = tap_mask(o);
    assign partial[o] = ^(data & TAPS);
  end

  // shift the partial by 512 * (3 - position)
  // Each term is gated by the flags of the positions whose matrix has a one
  // there, so the selection costs one AND level and no mux after the XOR.
  for (genvar o = 0; o < 32; o++) begin : g_shift
    localparam logic [31:0] ROW_0 = matrix_row(SHIFT_1536, o);
    localparam logic [31:0] ROW_1 = matrix_row(SHIFT_1024, o);
    localparam logic [31:0] ROW_2 = matrix_row(SHIFT_512, o);
    logic [31:0] select;
    for (genvar i = 0; i < 32; i++) begin : g_term
      assign select[i] = (ROW_0[i] & position[0]) | (ROW_1[i] & position[1]) | (ROW_2[i] & position[2])
                         | ((i == o) & position[3]);
    end
    assign crc[o] = ^(partial & select);
  end

endmodule
