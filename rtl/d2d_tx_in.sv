// TX input stages

module d2d_tx_in
  import d2d_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_core_n,
  input  logic                  position_0,
  input  logic                  position_1,
  input  logic                  position_2,
  input  logic                  position_3,
  input  logic [SLICE_BITS-1:0] fab_tx_data,
  input  logic                  fab_tx_valid,
  output logic                  fab_tx_ready,
  input  logic                  t2m_tx_ready,
  input  logic                  sequence_load,
  input  logic [7:0]            sequence_data,
  output logic [7:0]            next_sequence,
  output logic                  m2t_tx_valid,
  output logic [SLICE_BITS-1:0] t2_data,
  output logic                  t2_valid,
  output logic [5:0]            t2_address,
  output logic [3:0]            crc_position
);

  logic ready;
  logic accept;
  logic [SLICE_BITS-1:0] t1_data;
  logic [7:0] t1_sequence;
  logic t1_valid;
  logic [SLICE_BITS-1:0] header_data;

  // register ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= t2m_tx_ready;
    end
  end

  // Force the port low while the raw reset is asserted, and count accepts
  // from the register alone, so that the raw reset reaches no register. A
  // flit taken in the few cycles before the pipeline reset never leaves
  // (phy_tx_valid is forced low too) and that reset clears what it reached.
  assign fab_tx_ready = ready & rst_core_n;
  assign accept = fab_tx_valid & ready;

  // count sequence numbers from the accept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_sequence <= '0;
    end else if (sequence_load) begin
      next_sequence <= sequence_data;
    end else if (accept) begin
      next_sequence <= next_sequence + 1'b1;
    end
  end

  // Register the fabric slice (T1). The accept flag to the top has a
  // register of its own, so that it drives the pin alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      m2t_tx_valid <= 1'b0;
    end else begin
      t1_valid <= accept;
      m2t_tx_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    t1_data <= fab_tx_data;
    t1_sequence <= next_sequence;
  end

  // insert the header at position 0, clear the CRC field at position 3
  always_comb begin
    header_data = t1_data;
    if (position_0) begin
      header_data[31:0] = {20'h00000, 2'b00, t1_sequence, FLIT_DATA};
    end
    if (position_3) begin
      header_data[SLICE_BITS-1 -: 32] = '0;
    end
  end

  assign crc_position = {position_3, position_2, position_1, position_0};

  // register the slice (T2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    t2_data <= header_data;
    t2_address <= t1_sequence[5:0];
  end

endmodule
