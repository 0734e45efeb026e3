// Flit CRC combine

module d2d_crc_combine
  import d2d_pkg::*;
(
  input  logic         clk_core,
  input  logic [127:0] tx_partial,
  input  logic [127:0] rx_partial,
  output logic [31:0]  tx_crc,
  output logic         rx_crc_zero
);

  // step a value by one bit, c * x mod G
  function automatic logic [31:0] times_x(input logic [31:0] value);
    return value[31] ? ((value << 1) ^ CRC32_POLY) : (value << 1);
  endfunction

  // form the initial-value term, FFFFFFFF * x^2048 mod G
  function automatic logic [31:0] init_term();
    logic [31:0] term;
    term = 32'hFFFF_FFFF;
    for (int k = 0; k < 2048; k++) begin
      term = times_x(term);
    end
    return term;
  endfunction

  // The partitions shift their own partials to the flit position before
  // they leave, so this cycle carries only the long hop and the XOR.
  localparam logic [31:0] INIT_TERM = init_term();

  logic [31:0] tx_sum;
  logic [31:0] rx_sum;

  // combine TX partials, registered at T4
  assign tx_sum = INIT_TERM ^ tx_partial[31:0] ^ tx_partial[63:32] ^ tx_partial[95:64] ^ tx_partial[127:96];

  always_ff @(posedge clk_core) begin
    tx_crc <= tx_sum;
  end

  // test RX sum for zero, registered by the caller at R5
  assign rx_sum = INIT_TERM ^ rx_partial[31:0] ^ rx_partial[63:32] ^ rx_partial[95:64] ^ rx_partial[127:96];
  assign rx_crc_zero = (rx_sum == 32'h0);

endmodule
