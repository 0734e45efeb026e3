// Flit CRC combine test

module top_crc_combine_test;

  import d2d_pkg::*;

  localparam int FLITS = 40;

  logic         clk_core;
  logic [127:0] tx_partial;
  logic [127:0] rx_partial;
  logic [31:0]  tx_crc;
  logic         rx_crc_zero;
  int           failures = 0;

  d2d_crc_combine dut (
    .clk_core    (clk_core),
    .tx_partial  (tx_partial),
    .rx_partial  (rx_partial),
    .tx_crc      (tx_crc),
    .rx_crc_zero (rx_crc_zero)
  );

  initial clk_core = 1'b0;
  always #1 clk_core = !clk_core;

  // step a CRC-32 over one byte, most significant bit first
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    logic feedback;
    for (int k = 7; k >= 0; k--) begin
      feedback = crc[31] ^ data[k];
      crc = crc << 1;
      if (feedback) crc = crc ^ CRC32_POLY;
    end
    return crc;
  endfunction

  // form a flit with the adapter's fields cleared
  function automatic logic [2047:0] sample_flit(int seed);
    logic [2047:0] flit;
    for (int j = 0; j < 64; j++) begin
      flit[32*j +: 32] = $urandom(seed * 64 + j);
    end
    flit[31:12] = '0;
    flit[2047:2016] = '0;
    return flit;
  endfunction

  function automatic logic [31:0] flit_crc(logic [2047:0] flit);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int j = 0; j < 256; j++) begin
      crc = crc_byte(crc, flit[8*j +: 8]);
    end
    return crc;
  endfunction

  // append n zero bits, c * x^n mod G
  function automatic logic [31:0] append_zeros(logic [31:0] value, int bits);
    for (int i = 0; i < bits; i++) begin
      value = value[31] ? ((value << 1) ^ CRC32_POLY) : (value << 1);
    end
    return value;
  endfunction

  // form the partial as a partition sends it, shifted to its position
  function automatic logic [31:0] slice_crc(logic [2047:0] flit, int position);
    logic [31:0] crc = 32'h0;
    for (int j = 0; j < 64; j++) begin
      crc = crc_byte(crc, flit[512*position + 8*j +: 8]);
    end
    return append_zeros(crc, 512 * (3 - position));
  endfunction

  task automatic check(string name, logic condition);
    if (!condition) begin
      $display("top_crc_combine_test: %s FAILED", name);
      failures++;
    end
  endtask

  initial begin
    logic [2047:0] flit;
    logic [2047:0] received;
    logic [31:0]   expected;
    logic [31:0]   received_crc;
    logic [31:0]   check_value;
    string         sample;

    // check the serial model against the CRC-32/MPEG-2 check value
    sample = "123456789";
    check_value = 32'hFFFF_FFFF;
    for (int j = 0; j < sample.len(); j++) begin
      check_value = crc_byte(check_value, sample[j]);
    end
    $display("top_crc_combine_test: serial check value %h", check_value);
    check("serial model", check_value == 32'h0376_E6E7);

    for (int f = 0; f < FLITS; f++) begin
      if (f % 10 == 0) begin
        $display("top_crc_combine_test: flit %0d", f);
      end
      flit = (f == 0) ? '0 : sample_flit(f);
      expected = flit_crc(flit);

      // combine the TX partials
      for (int m = 0; m < 4; m++) begin
        tx_partial[32*m +: 32] = slice_crc(flit, m);
      end

      // Receive the flit with its ACK fields set, which the check now covers,
      // and fold the received CRC field into position 3.
      received = flit;
      received[31:12] = 20'($urandom(f));
      received_crc = flit_crc(received);
      for (int m = 0; m < 4; m++) begin
        rx_partial[32*m +: 32] = slice_crc(received, m);
      end
      rx_partial[127:96] = rx_partial[127:96] ^ received_crc;
      @(posedge clk_core);
      #0.5;
      check($sformatf("flit %0d TX CRC %h, expected %h", f, tx_crc, expected), tx_crc == expected);
      check($sformatf("flit %0d RX zero test", f), rx_crc_zero);

      // corrupt one bit of one partial
      rx_partial[(f * 13) % 128] = !rx_partial[(f * 13) % 128];
      #0.1;
      check($sformatf("flit %0d RX error seen", f), !rx_crc_zero);
    end

    $display("top_crc_combine_test: %0d flits checked", FLITS);
    if (failures == 0) begin
      $display("top_crc_combine_test: PASS");
    end else begin
      $display("top_crc_combine_test: FAIL, %0d errors", failures);
    end
    $finish;
  end

endmodule
