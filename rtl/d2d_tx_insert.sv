// TX CRC insert

module d2d_tx_insert
  import d2d_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  position_3,
  input  logic [SLICE_BITS-1:0] t2_data,
  input  logic                  t2_valid,
  input  logic [5:0]            t2_address,
  input  logic [31:0]           crc_value,
  output logic [31:0]           m2t_tx_crc,
  input  logic [31:0]           t2m_tx_crc,
  input  logic                  t2m_tx_cancel,
  output logic                  retry_write,
  output logic [5:0]            retry_address,
  output logic [SLICE_BITS-1:0] retry_data,
  output logic [SLICE_BITS-1:0] t5_data,
  output logic                  t5_valid
);

  logic [SLICE_BITS-1:0] t3_data;
  logic [SLICE_BITS-1:0] t4_data;
  logic [5:0] t3_address;
  logic [5:0] t4_address;
  logic t3_valid;
  logic t4_valid;

  // Drop the valid of a cancelled flit at T3, so that it is never written
  // to the retry buffer and its slot takes the idle flit at the output stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_valid <= 1'b0;
      t4_valid <= 1'b0;
      t5_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid & ~t2m_tx_cancel;
      t4_valid <= t3_valid;
      t5_valid <= t4_valid;
    end
  end

  // register the shifted partial and delay the data (T3, T4)
  always_ff @(posedge clk) begin
    t3_data <= t2_data;
    t3_address <= t2_address;
    m2t_tx_crc <= crc_value;
    t4_data <= t3_data;
    t4_address <= t3_address;
  end

  // insert the flit CRC at position 3
  always_comb begin
    retry_data = t4_data;
    if (position_3) begin
      retry_data[SLICE_BITS-1 -: 32] = t2m_tx_crc;
    end
  end

  // write the retry buffer
  assign retry_write = t4_valid;
  assign retry_address = t4_address;

  // register the slice (T5)
  always_ff @(posedge clk) begin
    t5_data <= retry_data;
  end

endmodule
