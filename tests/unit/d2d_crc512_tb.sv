// CRC-32 slice partial test

module d2d_crc512_tb;
  import d2d_pkg::*;

  logic [SLICE_BITS-1:0] data;
  logic [31:0] crc;
  int failures;

  d2d_crc512 dut (
    .data(data),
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

  initial begin
    failures = 0;

    // check single bits, then random slices
    for (int n = 0; n < 600; n++) begin
      if (n < SLICE_BITS) begin
        data = '0;
        data[n] = 1'b1;
      end else begin
        for (int w = 0; w < SLICE_BITS / 32; w++) begin
          data[32*w +: 32] = $urandom;
        end
      end
      #1;
      if (crc !== serial_crc(data)) begin
        failures++;
        $display("mismatch at case %0d: %h against %h", n, crc, serial_crc(data));
      end
    end
    $display("checked 600 slices, %0d mismatches", failures);

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
