// RX lane

module d2d_rx_lane
  import d2d_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        lane_on,
  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  input  logic        restart,
  input  logic        arm,
  input  logic        read_enable,
  input  logic        read_marker,
  input  logic        read_count_load,
  input  logic        read_fixed,
  input  logic [7:0]  fixed_byte,
  input  logic [63:0] pattern_basis,
  input  logic        pattern_on,
  input  logic        error_count_clear,
  input  logic        fifo_error_clear,
  output logic [7:0]  read_word,
  output logic        marker_write,
  output logic        word_write,
  output logic        lane_error,
  output logic        fifo_error,
  output logic        marker_miss,
  output logic        lock,
  output logic [7:0]  error_count
);

  localparam int PTR_BITS = $clog2(DESKEW_DEPTH);
  localparam int COUNT_BITS = $clog2(DESKEW_DEPTH + 1);
  localparam int SINCE_BITS = $clog2(DESKEW_DEPTH + 2);
  localparam logic [22:0] SEED = {LANE[6:0], 16'h5A5A};

  // step the PRBS-23 eight times
  function automatic logic [30:0] prbs_step(input logic [22:0] state);
    logic [22:0] next;
    logic [7:0] pattern;
    logic feedback;
    next = state;
    for (int k = 0; k < 8; k++) begin
      feedback = next[22] ^ next[17];
      pattern[k] = feedback;
      next = {next[21:0], feedback};
    end
    return {next, pattern};
  endfunction

  // compute the pattern byte of a word
  function automatic logic [7:0] pattern_byte(input int word);
    logic [30:0] stepped;
    logic [22:0] state;
    state = SEED;
    stepped = '0;
    for (int w = 2; w <= word; w++) begin
      stepped = prbs_step(state);
      state = stepped[30:8];
    end
    return stepped[7:0];
  endfunction

  localparam logic [7:0] TAIL_254 = pattern_byte(254);
  localparam logic [7:0] TAIL_255 = pattern_byte(255);
  localparam logic [PTR_BITS-1:0] LAST_PTR = PTR_BITS'(DESKEW_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DESKEW_DEPTH);
  localparam logic [SINCE_BITS-1:0] SINCE_LIMIT = SINCE_BITS'(DESKEW_DEPTH);

  logic       lane_clk;
  logic       gate_enable;
  logic       r1_valid;
  logic [7:0] r1_word;
  logic [7:0] fifo [DESKEW_DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS-1:0] marker_ptr;
  logic [PTR_BITS-1:0] write_ptr_next;
  logic [PTR_BITS-1:0] read_ptr_next;
  logic [7:0] head_word;
  logic [COUNT_BITS-1:0] count;
  logic [SINCE_BITS-1:0] since_marker;
  logic       aligned;
  logic       tail_254_seen;
  logic       tail_255_seen;
  logic       read;
  logic       write;
  logic       align;
  logic       marker_kept;
  logic       normal_read;
  logic       pop;
  logic       underflow;
  logic       overflow;
  logic       push;
  logic       head_taken;
  logic [7:0] lane_pattern;
  logic [7:0] expected;
  logic       checked;
  logic       check_due;
  logic [7:0] mismatch;
  logic       pattern_error;
  logic [7:0] lock_count;

  // gate the lane clock, open during reset
  assign gate_enable = lane_on | ~rst_n;

  d2d_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  // register the lane input (R1)
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= rx_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    r1_word <= rx_data;
  end

  // A marker byte counts only after the two pattern bytes that end
  // the previous period, because 8'hBC also occurs in the PRBS.
  assign write = lane_on & r1_valid;
  assign word_write = write;
  assign marker_write = write & (r1_word == MARKER_BYTE) & tail_255_seen;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      tail_254_seen <= 1'b0;
      tail_255_seen <= 1'b0;
    end else if (write) begin
      tail_254_seen <= r1_word == TAIL_254;
      tail_255_seen <= tail_254_seen & (r1_word == TAIL_255);
    end
  end

  // decode the read side
  assign read = lane_on & read_enable;
  assign align = read & read_marker & ~aligned;
  assign marker_kept = (since_marker != '0) & (since_marker <= SINCE_LIMIT);
  assign normal_read = read & aligned;
  assign pop = normal_read & (count != '0);
  assign head_taken = pop | (align & marker_kept);
  assign underflow = (normal_read & (count == '0)) | (align & ~marker_kept);
  assign marker_miss = align & ~marker_kept;
  assign overflow = write & aligned & (count == FULL_COUNT) & ~pop;
  assign push = write & ~overflow;

  // The read pointer holds a code past the last entry only until the first
  // marker after reset, while no word is taken. Those codes read the last
  // entry, so that the read has a value at every code.
  always_comb begin
    head_word = fifo[DESKEW_DEPTH-1];
    for (int i = 0; i < DESKEW_DEPTH - 1; i++) begin
      if (read_ptr == PTR_BITS'(i)) begin
        head_word = fifo[i];
      end
    end
  end

  assign read_word = head_taken ? head_word : 8'h00;

  assign write_ptr_next = (write_ptr == LAST_PTR) ? '0 : write_ptr + 1'b1;
  assign read_ptr_next = (read_ptr == LAST_PTR) ? '0 : read_ptr + 1'b1;

  // write the FIFO
  always_ff @(posedge lane_clk) begin
    if (push) begin
      fifo[write_ptr] <= r1_word;
    end
  end

  // An unaligned lane keeps its read pointer on the last marker
  // written, so that the aligning read needs no pointer select.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      aligned <= 1'b0;
    end else if (restart) begin
      aligned <= 1'b0;
      count <= '0;
      if (push) begin
        write_ptr <= write_ptr_next;
      end
      if (marker_write) begin
        read_ptr <= write_ptr;
      end else begin
        read_ptr <= marker_ptr;
      end
    end else begin
      if (push) begin
        write_ptr <= write_ptr_next;
      end
      if (align) begin
        aligned <= 1'b1;
        if (marker_kept) begin
          read_ptr <= read_ptr_next;
          count <= COUNT_BITS'(since_marker - 1'b1) + COUNT_BITS'(push);
        end else begin
          read_ptr <= write_ptr;
          count <= COUNT_BITS'(push);
        end
      end else if (aligned) begin
        if (pop) begin
          read_ptr <= read_ptr_next;
        end
        count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      end else if (marker_write) begin
        read_ptr <= write_ptr;
      end
    end
  end

  // record the last marker written
  always_ff @(posedge lane_clk) begin
    if (marker_write) begin
      marker_ptr <= write_ptr;
    end
  end

  // Forget the marker at an arm, so that a lane that has stopped writing
  // since its last marker finds none at the aligning read.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      since_marker <= '0;
    end else if (marker_write) begin
      since_marker <= SINCE_BITS'(1);
    end else if (arm) begin
      since_marker <= '0;
    end else if (write & (since_marker != '0) & (since_marker <= SINCE_LIMIT)) begin
      since_marker <= since_marker + 1'b1;
    end
  end

  // Combine the pattern of this lane from the common basis bytes. The
  // PRBS is linear, so the lane's sequence from its seed {p, 16'h5A5A}
  // is the sum of the sequences from 16'h5A5A and from each set bit of p.
  always_comb begin
    lane_pattern = pattern_basis[56 +: 8];
    for (int i = 0; i < 7; i++) begin
      if (LANE[i]) begin
        lane_pattern = lane_pattern ^ pattern_basis[8*i +: 8];
      end
    end
  end

  // expect the pattern at the RX lwc
  assign expected = read_fixed ? fixed_byte : lane_pattern;

  // Compare the pattern at the read and judge it in the next cycle, to
  // keep the reduction and the counters out of the deskew read cycle.
  assign checked = read & (aligned | align) & pattern_on & ~read_count_load;

  always_ff @(posedge lane_clk) begin
    mismatch <= read_word ^ expected;
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      check_due <= 1'b0;
    end else begin
      check_due <= checked;
    end
  end

  assign pattern_error = lane_on & check_due & (mismatch != 8'h00);
  assign lane_error = underflow | overflow | pattern_error;

  // Count pattern errors, saturating, on the free clock, as the FIFO error
  // below, so that register writes clear both on a disabled lane. Every
  // set term carries lane_on, so a disabled lane records nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (error_count_clear) begin
      error_count <= '0;
    end else if (pattern_error & (error_count != 8'hFF)) begin
      error_count <= error_count + 1'b1;
    end
  end

  // hold FIFO errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_error <= 1'b0;
    end else if (underflow | overflow) begin
      fifo_error <= 1'b1;
    end else if (fifo_error_clear) begin
      fifo_error <= 1'b0;
    end
  end

  // lock after 256 good pattern words
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      lock_count <= '0;
      lock <= 1'b0;
    end else if (restart | pattern_error) begin
      lock_count <= '0;
      lock <= 1'b0;
    end else if (lane_on & check_due) begin
      if (lock_count == 8'hFF) begin
        lock <= 1'b1;
      end else begin
        lock_count <= lock_count + 1'b1;
      end
    end
  end

endmodule
