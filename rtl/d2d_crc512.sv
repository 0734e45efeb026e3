// CRC-32 of a 512-bit slice

module d2d_crc512
  import d2d_pkg::*;
(
  input  logic [SLICE_BITS-1:0] data,
  output logic [31:0]           crc
);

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

  // build one XOR tree per output bit
  for (genvar o = 0; o < 32; o++) begin : g_bit
    localparam logic [SLICE_BITS-1:0] TAPS = tap_mask(o);
    assign crc[o] = ^(data & TAPS);
  end

endmodule
