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

  typedef logic [31:0][31:0] matrix_t;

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

  // apply a matrix to a 32-bit value
  function automatic logic [31:0] apply(input matrix_t columns, input logic [31:0] value);
    logic [31:0] result;
    result = '0;
    for (int i = 0; i < 32; i++) begin
      if (value[i]) result = result ^ columns[i];
    end
    return result;
  endfunction

  localparam matrix_t SHIFT_1536 = shift_matrix(1536);
  localparam matrix_t SHIFT_1024 = shift_matrix(1024);
  localparam matrix_t SHIFT_512 = shift_matrix(512);

  // initial value FFFFFFFF carried over the whole flit
  localparam logic [31:0] INIT_TERM = apply(shift_matrix(2048), 32'hFFFF_FFFF);

  logic [31:0] tx_sum;
  logic [31:0] rx_sum;

  // combine TX partials, registered at T4
  assign tx_sum = apply(SHIFT_1536, tx_partial[31:0]) ^ apply(SHIFT_1024, tx_partial[63:32]) ^ apply(SHIFT_512, tx_partial[95:64]) ^ tx_partial[127:96];

  always_ff @(posedge clk_core) begin
    tx_crc <= tx_sum ^ INIT_TERM;
  end

  // test RX sum against the initial-value term, registered by the caller at R5
  assign rx_sum = apply(SHIFT_1536, rx_partial[31:0]) ^ apply(SHIFT_1024, rx_partial[63:32]) ^ apply(SHIFT_512, rx_partial[95:64]) ^ rx_partial[127:96];
  assign rx_crc_zero = (rx_sum == INIT_TERM);

endmodule
