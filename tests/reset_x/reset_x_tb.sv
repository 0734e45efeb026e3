// Reset X testbench
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_HALF = 0.470588;
  localparam realtime FAB_HALF = 0.625;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;
  localparam int LANES = 272;
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 512;
  localparam string CONTROLS [8] = '{"phy_tx_valid", "phy_sb_tx_valid", "fab_tx_ready", "fab_rx_valid",
                                     "ahb_hreadyout", "ahb_hresp", "ahb_irq", "scan_out"};
  localparam string DATA [4] = '{"phy_tx_data", "fab_rx_data", "phy_sb_tx_data", "ahb_hrdata"};

  logic          clk_core = 1'b0;
  logic          clk_fab = 1'b0;
  logic          rst_core_n;
  logic          rst_fab_n;
  logic          scan_en;
  logic          scan_mode;
  logic [35:0]   scan_in;
  wire  [35:0]   scan_out;
  logic [2175:0] phy_rx_data;
  logic [271:0]  phy_rx_valid;
  wire  [2175:0] phy_tx_data;
  wire  [271:0]  phy_tx_valid;
  logic [31:0]   phy_sb_rx_data;
  logic          phy_sb_rx_valid;
  wire  [31:0]   phy_sb_tx_data;
  wire           phy_sb_tx_valid;
  logic          phy_sb_tx_ready;
  logic [2047:0] fab_tx_data;
  logic [3:0]    fab_tx_valid;
  wire  [3:0]    fab_tx_ready;
  wire  [2047:0] fab_rx_data;
  wire  [3:0]    fab_rx_valid;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire           ahb_irq;

  mataram_d2d dut (.*);

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FAB_HALF) clk_fab = ~clk_fab;

  // tally of the samples
  bit checking = 1'b0;
  int samples = 0;
  int control_x [string];
  int data_x [string];
  int data_samples [string];
  int data_x_valid [string];

  function automatic void note_control(string name, logic [271:0] value, int width, string clock);
    logic [271:0] mask;
    mask = (272'd1 << width) - 1;
    if ($isunknown(value & mask)) begin
      if (control_x[name] == 0) begin
        $display("reset_x: %s is %b at %0t (%s)", name, value[0], $realtime, clock);
      end
      control_x[name]++;
    end
  endfunction

  function automatic void note_data(string name, bit unknown, logic valid);
    data_samples[name]++;
    if (unknown && valid !== 1'b0) begin
      if (data_x_valid[name] == 0) begin
        $display("reset_x: %s has X with its valid %b at %0t", name, valid, $realtime);
      end
      data_x_valid[name]++;
    end else if (unknown) begin
      data_x[name]++;
    end
  endfunction

  // check every control output in the window
  task automatic sample_outputs(string clock);
    if (!checking) return;
    samples++;
    note_control("phy_tx_valid", phy_tx_valid, LANES, clock);
    note_control("phy_sb_tx_valid", 272'(phy_sb_tx_valid), 1, clock);
    note_control("fab_tx_ready", 272'(fab_tx_ready), SLICES, clock);
    note_control("fab_rx_valid", 272'(fab_rx_valid), SLICES, clock);
    note_control("ahb_hreadyout", 272'(ahb_hreadyout), 1, clock);
    note_control("ahb_hresp", 272'(ahb_hresp), 1, clock);
    note_control("ahb_irq", 272'(ahb_irq), 1, clock);
    note_control("scan_out", 272'(scan_out), 36, clock);

    // count unknown data, which is allowed only while its valid is low
    for (int lane = 0; lane < LANES; lane++) begin
      note_data("phy_tx_data", $isunknown(phy_tx_data[8*lane +: 8]), phy_tx_valid[lane]);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      note_data("fab_rx_data", $isunknown(fab_rx_data[SLICE_BITS*slice +: SLICE_BITS]), fab_rx_valid[slice]);
    end
    note_data("phy_sb_tx_data", $isunknown(phy_sb_tx_data), phy_sb_tx_valid);

    // The bus stays idle, so no read data phase ever makes ahb_hrdata valid.
    note_data("ahb_hrdata", $isunknown(ahb_hrdata), 1'b0);
  endtask

  always @(negedge clk_core) sample_outputs("clk_core");
  always @(negedge clk_fab) sample_outputs("clk_fab");

  // drive the inputs idle and step through reset
  initial begin
    foreach (CONTROLS[index]) control_x[CONTROLS[index]] = 0;
    foreach (DATA[index]) begin
      data_x[DATA[index]] = 0;
      data_samples[DATA[index]] = 0;
      data_x_valid[DATA[index]] = 0;
    end
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    phy_rx_data = '0;
    phy_rx_valid = '0;
    phy_sb_rx_data = '0;
    phy_sb_rx_valid = 1'b0;
    phy_sb_tx_ready = 1'b0;
    fab_tx_data = '0;
    fab_tx_valid = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;

    $timeformat(-9, 3, " ns", 0);
    $display("reset_x: both resets asserted");
    fork
      repeat (SETTLE_CYCLES) @(posedge clk_core);
      repeat (SETTLE_CYCLES) @(posedge clk_fab);
    join
    checking = 1'b1;
    $display("reset_x: checking from %0t, %0d cycles into reset", $realtime, SETTLE_CYCLES);

    fork
      begin
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_core);
        #(CORE_HALF / 2) rst_core_n = 1'b1;
        $display("reset_x: rst_core_n released at %0t", $realtime);
      end
      begin
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_fab);
        #(FAB_HALF / 2) rst_fab_n = 1'b1;
        $display("reset_x: rst_fab_n released at %0t", $realtime);
      end
    join

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk_core);
      if (cycle % 50 == 0) $display("reset_x: %0d cycles after release", cycle);
    end
    checking = 1'b0;

    report();
    $finish;
  end

  // report the counts and the verdict
  task automatic report();
    int failures = 0;
    $display("reset_x: %0d samples on both clocks", samples);
    foreach (CONTROLS[index]) begin
      string name = CONTROLS[index];
      $display("reset_x: control %s unknown in %0d of %0d samples", name, control_x[name], samples);
      if (control_x[name] != 0) failures++;
    end
    foreach (DATA[index]) begin
      string name = DATA[index];
      $display("reset_x: data %s unknown in %0d of %0d samples with its valid low, %0d with it high or unknown",
               name, data_x[name], data_samples[name], data_x_valid[name]);
      if (data_x_valid[name] != 0) failures++;
    end
    if (failures == 0) begin
      $display("reset_x: PASS, no control output unknown after reset");
    end else begin
      $display("reset_x: FAIL, %0d outputs unknown after reset", failures);
      $error("reset_x: %0d outputs unknown after reset", failures);
    end
  endtask

endmodule
