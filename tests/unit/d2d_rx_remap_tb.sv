// RX remap test

module d2d_rx_remap_tb;
  import d2d_pkg::*;

  logic clk;
  logic rst_n;
  logic [8*PHYS_LANES-1:0] lane_words;
  logic [1:0] pending_write;
  logic [13:0] pending_data;
  logic map_load;
  logic [13:0] active_map [2];
  logic [13:0] pending_map [2];
  logic [PHYS_LANES-1:0] lane_used;
  logic [SLICE_BITS-1:0] r3_data;
  logic r3_valid;
  int failures;

  d2d_rx_remap dut (
    .clk(clk),
    .rst_n(rst_n),
    .lane_words(lane_words),
    .read_enable(1'b1),
    .pending_write(pending_write),
    .pending_data(pending_data),
    .map_load(map_load),
    .active_map(active_map),
    .pending_map(pending_map),
    .lane_used(lane_used),
    .r3_data(r3_data),
    .r3_valid(r3_valid)
  );

  always #5 clk = ~clk;

  // physical lane of a logical lane by the shift rule
  function automatic int expected_lane(input int logical, input int low, input int high);
    int half;
    int lane;
    int shift;
    half = logical / 32;
    lane = logical % 32;
    if (lane < low) begin
      shift = 0;
    end else if (lane < high - 1) begin
      shift = 1;
    end else begin
      shift = 2;
    end
    if (half == 0) begin
      return lane + shift;
    end
    return 67 - (lane + shift);
  endfunction

  task automatic check_map(input int low, input int high);
    int physical;
    int bad_0;
    int bad_1;
    pending_data = {7'(high), 7'(low)};
    pending_write = 2'b11;
    @(posedge clk);
    pending_write = 2'b00;
    map_load = 1'b1;
    @(posedge clk);
    map_load = 1'b0;
    @(posedge clk);
    @(posedge clk);
    for (int l = 0; l < DATA_LANES; l++) begin
      physical = expected_lane(l, low, high);
      if (r3_data[8*l +: 8] !== 8'(physical)) begin
        failures++;
        $display("bad lanes {%0d,%0d}: logical %0d reads lane %0d, expected %0d", low, high, l, r3_data[8*l +: 8], physical);
      end
    end
    bad_0 = low;
    bad_1 = high;
    if (low < HALF_POSITIONS && (lane_used[bad_0] || lane_used[67 - bad_0])) begin
      failures++;
      $display("bad lanes {%0d,%0d}: a bad lane is marked used", low, high);
    end
    if (high < HALF_POSITIONS && (lane_used[bad_1] || lane_used[67 - bad_1])) begin
      failures++;
      $display("bad lanes {%0d,%0d}: a bad lane is marked used", low, high);
    end
    if ($countones(lane_used) != DATA_LANES) begin
      failures++;
      $display("bad lanes {%0d,%0d}: %0d lanes used", low, high, $countones(lane_used));
    end
    $display("bad lanes {%0d,%0d} in both halves checked", low, high);
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    failures = 0;
    pending_write = 2'b00;
    pending_data = '0;
    map_load = 1'b0;
    for (int p = 0; p < PHYS_LANES; p++) begin
      lane_words[8*p +: 8] = 8'(p);
    end
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    check_map(127, 127);
    check_map(5, 6);
    check_map(31, 32);
    check_map(32, 33);
    check_map(0, 127);
    check_map(10, 20);

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
