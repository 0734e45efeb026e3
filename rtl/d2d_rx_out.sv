// RX output stages

module d2d_rx_out
  import d2d_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_core_n,
  input  logic                  position_0,
  input  logic                  position_1,
  input  logic                  position_2,
  input  logic                  position_3,
  input  logic [SLICE_BITS-1:0] r3_data,
  input  logic                  r3_valid,
  output logic [SLICE_BITS-1:0] crc_data,
  output logic [3:0]            crc_position,
  input  logic [31:0]           crc_value,
  output logic                  m2t_rx_valid,
  output logic [31:0]           m2t_rx_crc,
  output logic [1:0]            m2t_rx_type,
  output logic [7:0]            m2t_rx_seq,
  output logic [7:0]            m2t_rx_ack,
  output logic                  m2t_rx_ackv,
  output logic                  m2t_rx_nak,
  output logic                  m2t_rx_hdr_ok,
  input  logic                  t2m_rx_crc_ok,
  input  logic                  t2m_rx_data,
  input  logic                  t2m_rx_match_e,
  input  logic                  t2m_rx_match_e1,
  output logic [SLICE_BITS-1:0] fab_rx_data,
  output logic                  fab_rx_valid
);

  // compute the header CRC-8 over bits 23 to 12
  function automatic logic [7:0] header_crc(input logic [11:0] fields);
    logic [7:0] remainder;
    logic feedback;
    remainder = 8'h00;
    for (int i = 11; i >= 0; i--) begin
      feedback = remainder[7] ^ fields[i];
      remainder = {remainder[6:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ CRC8_POLY;
      end
    end
    return remainder;
  endfunction

  logic [SLICE_BITS-1:0] r4_data;
  logic [SLICE_BITS-1:0] r5_data;
  logic [SLICE_BITS-1:0] deliver_data;
  logic [31:0] received_crc;
  logic deliver;
  logic delivered;

  assign crc_position = {position_3, position_2, position_1, position_0};

  // zero the CRC field for the partial
  always_comb begin
    crc_data = r3_data;
    if (position_3) begin
      crc_data[SLICE_BITS-1 -: 32] = '0;
    end
  end

  assign received_crc = position_3 ? r3_data[SLICE_BITS-1 -: 32] : 32'h0;

  // register the shifted partial and header fields (R4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2t_rx_valid <= 1'b0;
    end else begin
      m2t_rx_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    m2t_rx_crc <= crc_value ^ received_crc;
    m2t_rx_type <= r3_data[1:0];
    m2t_rx_seq <= r3_data[9:2];
    m2t_rx_ack <= r3_data[19:12];
    m2t_rx_ackv <= r3_data[20];
    m2t_rx_nak <= r3_data[21];
    m2t_rx_hdr_ok <= header_crc(r3_data[23:12]) == r3_data[31:24];
  end

  // delay the data (R4, R5)
  always_ff @(posedge clk) begin
    r4_data <= r3_data;
    r5_data <= r4_data;
  end

  // zero the header and CRC bytes
  always_comb begin
    deliver_data = r5_data;
    if (position_0) begin
      deliver_data[31:0] = '0;
    end
    if (position_3) begin
      deliver_data[SLICE_BITS-1 -: 32] = '0;
    end
  end

  // deliver (R6), forced low by the raw reset
  assign deliver = t2m_rx_crc_ok & t2m_rx_data & (delivered ? t2m_rx_match_e1 : t2m_rx_match_e);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= 1'b0;
    end else begin
      delivered <= deliver;
    end
  end

  always_ff @(posedge clk) begin
    fab_rx_data <= deliver_data;
  end

  assign fab_rx_valid = delivered & rst_core_n;

endmodule
