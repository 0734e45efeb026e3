// Behavioural partitions and word schedules of one die

`timescale 1ps / 1ps

module sb_die_model #(
  parameter int LATENCY = 40,
  parameter logic [3:0][67:0] BAD_LANES = '0,
  parameter logic [3:0][3:0] FIRST_SKEW = '0,
  parameter logic [3:0][3:0] LAST_SKEW = '0
) (
  input  logic        clk,
  input  logic        rst_n,

  // trainer controls
  input  logic        tx_go,
  input  logic        align_arm,
  input  logic        rx_rd_go,

  // lanes whose FIFO overflows or underflows, with their markers found
  input  logic [3:0][67:0] fifo_err,

  // the far die's TX schedule
  input  logic        far_tx_word,
  input  logic [15:0] far_tx_lwc,

  // schedules of this die
  output logic        tx_slot_word,
  output logic [15:0] tx_lwc,
  output logic        rx_word,
  output logic [15:0] rx_lwc,
  output logic [3:0]  mark_first,
  output logic [3:0]  mark_last,

  // partition register bus
  input  logic [3:0]  csr_valid,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [15:0] csr_wdata,
  output logic [3:0]  csr_rvalid,
  output logic [63:0] csr_rdata,

  // observation
  output logic [3:0][3:0][13:0] active_maps,
  output logic [3:0][15:0]      rx_switch_lwc,
  output logic [3:0][15:0]      tx_switch_lwc,
  output logic [3:0][7:0]       tx_seq_written
);

  logic [4:0]  tx_slot;
  logic        tx_running;
  logic [LATENCY-1:0] line_word;
  logic [15:0] line_lwc [LATENCY];
  logic        marker_armed;
  logic        marker_seen;
  logic [3:0]  since_marker;
  logic        rx_on;
  logic [3:0][15:0] regs [256];
  logic [3:0]  read_valid [2];
  logic [7:0]  read_addr [2];

  // transmit schedule from tx_go
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_running <= 1'b0;
      tx_slot <= '0;
      tx_lwc <= '0;
    end else if (tx_go) begin
      tx_running <= 1'b1;
      tx_slot <= '0;
      tx_lwc <= '0;
    end else if (tx_running) begin
      tx_slot <= tx_slot == 5'd16 ? 5'd0 : tx_slot + 5'd1;
      if (tx_slot != 5'd16) begin
        tx_lwc <= tx_lwc + 16'd1;
      end
    end
  end

  assign tx_slot_word = tx_running && tx_slot != 5'd16;

  // receive the far schedule after a fixed latency
  always_ff @(posedge clk) begin
    line_word <= {line_word[LATENCY-2:0], far_tx_word};
    line_lwc[0] <= far_tx_lwc;
    for (int i = 1; i < LATENCY; i++) begin
      line_lwc[i] <= line_lwc[i-1];
    end
  end

  // pulse each partition's first and last marker after its own skew
  always_ff @(posedge clk) begin
    mark_first <= '0;
    mark_last <= '0;
    if (!rst_n) begin
      marker_armed <= 1'b0;
      marker_seen <= 1'b0;
      rx_on <= 1'b0;
    end else begin
      if (align_arm) begin
        marker_armed <= 1'b1;
        marker_seen <= 1'b0;
      end else if (marker_armed && line_word[LATENCY-1] && line_lwc[LATENCY-1][7:0] == 8'd0) begin
        marker_armed <= 1'b0;
        marker_seen <= 1'b1;
        since_marker <= '0;
      end else if (marker_seen) begin
        since_marker <= since_marker + 4'd1;
        for (int m = 0; m < 4; m++) begin
          mark_first[m] <= since_marker == FIRST_SKEW[m];
          mark_last[m] <= since_marker == LAST_SKEW[m];
        end
        if (since_marker == 4'hF) begin
          marker_seen <= 1'b0;
        end
      end
      if (rx_rd_go) begin
        rx_on <= 1'b1;
      end
    end
  end

  assign rx_word = rx_on && line_word[LATENCY-1];
  assign rx_lwc = line_lwc[LATENCY-1];

  // registers of the four partitions
  always_ff @(posedge clk) begin
    read_valid[0] <= '0;
    read_valid[1] <= read_valid[0];
    read_addr[1] <= read_addr[0];
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        for (int a = 0; a < 256; a++) begin
          regs[a][m] <= '0;
        end
        for (int a = 0; a < 4; a++) begin
          regs[8'h10 + a][m] <= 16'h3FFF;
          regs[8'h14 + a][m] <= 16'h3FFF;
        end
        tx_seq_written[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        if (csr_valid[m] && csr_write) begin
          regs[csr_addr][m] <= csr_wdata;
          if (csr_addr == 8'h1B) begin
            tx_seq_written[m] <= csr_wdata[7:0];
          end
        end
        if (regs[8'h1A][m][0] && rx_word && rx_lwc == regs[8'h18][m]) begin
          regs[8'h10][m] <= regs[8'h14][m];
          regs[8'h11][m] <= regs[8'h15][m];
          regs[8'h1A][m][0] <= 1'b0;
          rx_switch_lwc[m] <= rx_lwc;
        end
        if (regs[8'h1A][m][1] && tx_slot_word && tx_lwc == regs[8'h19][m]) begin
          regs[8'h12][m] <= regs[8'h16][m];
          regs[8'h13][m] <= regs[8'h17][m];
          regs[8'h1A][m][1] <= 1'b0;
          tx_switch_lwc[m] <= tx_lwc;
        end
      end
      if (|csr_valid && !csr_write) begin
        read_valid[0] <= csr_valid;
        read_addr[0] <= csr_addr;
      end
    end
  end

  // answer reads 2 cycles later; lanes lock once the read schedule runs
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      csr_rdata[16*m +: 16] = regs[read_addr[1]][m];
      for (int i = 0; i < 16; i++) begin
        if (read_addr[1] >= 8'h20 && read_addr[1] <= 8'h24 && 16 * (read_addr[1] - 8'h20) + i < 68) begin
          csr_rdata[16*m + i] = rx_on && !BAD_LANES[m][16 * (read_addr[1] - 8'h20) + i];
        end
        if (read_addr[1] >= 8'h28 && read_addr[1] <= 8'h2C) begin
          csr_rdata[16*m + i] = 16 * (read_addr[1] - 8'h28) + i < 68
                                && rx_on && fifo_err[m][16 * (read_addr[1] - 8'h28) + i];
        end
      end
      if (read_addr[1] >= 8'h40 && read_addr[1] <= 8'h83) begin
        csr_rdata[16*m +: 16] = BAD_LANES[m][read_addr[1] - 8'h40] ? 16'd200 : 16'd0;
      end
    end
  end

  assign csr_rvalid = read_valid[1];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int k = 0; k < 4; k++) begin
        active_maps[m][k] = regs[8'h10 + k][m][13:0];
      end
    end
  end

endmodule
