// CRC-32 slice partial test

module d2d_crc512_tb;
  import d2d_pkg::*;

  logic [SLICE_BITS-1:0] data;
  logic [3:0] position;
  logic [31:0] crc;
  logic [31:0] expected;
  int failures;
  int cases;

  d2d_crc512 dut (
    .data(data),
    .position(position),
    .crc(crc)
  );

  // serial CRC, bytes 0 to 63, bit 7 first, initial value zero
  function automatic logic [31:0] serial_crc(input logic [SLICE_BITS-1:0] slice);
    logic [31:0] remainder;
    logic feedback;
    remainder = '0;
    for (int j = 0; j < SLICE_BYTES; j++) begin
      for (int k = 7; k >= 0; k--) begin
        feedback = remainder[31] ^ slice[8*j+k];
        remainder = {remainder[30:0], 1'b0};
        if (feedback) begin
          remainder = remainder ^ CRC32_POLY;
        end
      end
    end
    return remainder;
  endfunction

  // append n zero bits, c * x^n mod G
  function automatic logic [31:0] append_zeros(input logic [31:0] value, input int bits);
    for (int i = 0; i < bits; i++) begin
      value = value[31] ? ({value[30:0], 1'b0} ^ CRC32_POLY) : {value[30:0], 1'b0};
    end
    return value;
  endfunction

  // serial flit CRC, bytes 0 to 255, bit 7 first, initial value all ones
  function automatic logic [31:0] serial_flit_crc(input logic [4*SLICE_BITS-1:0] flit);
    logic [31:0] remainder;
    logic feedback;
    remainder = 32'hFFFF_FFFF;
    for (int j = 0; j < 4 * SLICE_BYTES; j++) begin
      for (int k = 7; k >= 0; k--) begin
        feedback = remainder[31] ^ flit[8*j+k];
        remainder = {remainder[30:0], 1'b0};
        if (feedback) begin
          remainder = remainder ^ CRC32_POLY;
        end
      end
    end
    return remainder;
  endfunction

  // run the four positions over a received flit, as the RX side does
  task automatic check_sum(input logic [4*SLICE_BITS-1:0] flit, output logic [31:0] sum);
    sum = append_zeros(32'hFFFF_FFFF, 4 * SLICE_BITS) ^ flit[4*SLICE_BITS-1 -: 32];
    for (int k = 0; k < 4; k++) begin
      position = 4'b0001 << k;
      data = flit[SLICE_BITS*k +: SLICE_BITS];
      if (k == 3) begin
        data[SLICE_BITS-1 -: 32] = '0;
      end
      #1;
      sum = sum ^ crc;
    end
  endtask

  logic [4*SLICE_BITS-1:0] flit;
  logic [31:0] sum;
  int flit_failures;
  int caught;

  initial begin
    int m;
    int n;
    failures = 0;
    cases = 0;
    flit_failures = 0;
    caught = 0;

    // check each position on single bits, then random slices
    for (int step = 0; step < 4 * 600; step++) begin
      m = step / 600;
      n = step % 600;
      if (n == 0) begin
        position = 4'b0001 << m;
        $display("d2d_crc512_tb: position %0d, shift %0d", m, 512 * (3 - m));
      end
      if (n < SLICE_BITS) begin
        data = '0;
        data[n] = 1'b1;
      end else begin
        for (int w = 0; w < SLICE_BITS / 32; w++) begin
          data[32*w +: 32] = $urandom;
        end
      end
      #1;
      expected = append_zeros(serial_crc(data), 512 * (3 - m));
      cases++;
      if (crc !== expected) begin
        failures++;
        if (failures <= 10) begin
          $display("d2d_crc512_tb: position %0d case %0d: %h against %h", m, n, crc, expected);
        end
      end
    end
    $display("d2d_crc512_tb: checked %0d slices, %0d mismatches", cases, failures);

    // Check whole flits whose CRC covers the header with its ACK fields,
    // and check that a flipped ACK field bit fails.
    for (int f = 0; f < 200; f++) begin
      for (int w = 0; w < 4 * SLICE_BITS / 32; w++) begin
        flit[32*w +: 32] = $urandom;
      end
      flit[4*SLICE_BITS-1 -: 32] = '0;
      flit[4*SLICE_BITS-1 -: 32] = serial_flit_crc(flit);
      check_sum(flit, sum);
      if (sum !== 32'h0) begin
        flit_failures++;
        if (flit_failures <= 10) begin
          $display("d2d_crc512_tb: flit %0d sums to %h", f, sum);
        end
      end
      flit[12 + f % 20] = ~flit[12 + f % 20];
      check_sum(flit, sum);
      if (sum !== 32'h0) begin
        caught++;
      end
    end
    $display("d2d_crc512_tb: checked 200 flits, %0d failed the check, %0d of 200 header flips caught",
             flit_failures, caught);
    if (caught != 200) begin
      flit_failures++;
    end
    failures += flit_failures;

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
