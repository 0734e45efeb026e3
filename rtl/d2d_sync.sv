// Two-flop synchronizer

module d2d_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // capture, then let the first stage settle for a cycle
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
