// AHB slave and bridge unit test

`timescale 1ps / 1ps

module sb_ahb_bridge_tb;

  localparam int CORE_HALF = 470;
  localparam int FAB_HALF = 625;
  localparam int READY_LIMIT = 16;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        rst_n;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        fab_rst_n;
  logic        bridge_ready;
  logic        bridge_req;
  logic        bridge_write;
  logic [9:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_done;
  logic [31:0] bridge_rdata;
  logic        fab_irq;
  logic        core_req;
  logic        core_write;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_irq = 1'b0;

  int unsigned failures = 0;
  int unsigned core_writes = 0;
  int unsigned okay_writes = 0;
  int unsigned fab_cycle = 0;
  int unsigned start_cycle = 0;
  int unsigned release_cycle = 0;
  logic        bad_expect;

  always #(CORE_HALF) clk_core = !clk_core;
  always #(FAB_HALF) clk_fab = !clk_fab;

  always @(posedge clk_fab) begin
    fab_cycle++;
  end

  // core reset as the link control unit delivers it
  d2d_sync u_core_rst_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (rst_n)
  );

  d2d_ahb_slave u_slave (
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .bridge_ready  (bridge_ready),
    .bridge_req    (bridge_req),
    .bridge_write  (bridge_write),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .bridge_done   (bridge_done),
    .bridge_rdata  (bridge_rdata)
  );

  d2d_cdc_bridge u_bridge (
    .clk_fab    (clk_fab),
    .rst_fab_n  (rst_fab_n),
    .fab_rst_n  (fab_rst_n),
    .fab_ready  (bridge_ready),
    .fab_req    (bridge_req),
    .fab_write  (bridge_write),
    .fab_addr   (bridge_addr),
    .fab_wdata  (bridge_wdata),
    .fab_done   (bridge_done),
    .fab_rdata  (bridge_rdata),
    .fab_irq    (fab_irq),
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_rdata (core_rdata),
    .core_irq   (core_irq)
  );

  // core registers: 1,024 words, cleared by the core reset, answered after 3 cycles
  logic [31:0] regs [0:1023];
  logic [2:0]  delay;
  logic        busy;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;

  always_ff @(posedge clk_core) begin
    core_done <= 1'b0;
    if (!rst_n) begin
      busy <= 1'b0;
      for (int i = 0; i < 1024; i++) begin
        regs[i] <= '0;
      end
    end else if (core_req) begin
      if (busy) begin
        $display("FAIL: core request while busy");
        failures++;
      end
      busy <= 1'b1;
      delay <= 3'd3;
      req_write <= core_write;
      req_addr <= core_addr;
      req_wdata <= core_wdata;
    end else if (busy && delay == 0) begin
      busy <= 1'b0;
      core_done <= 1'b1;
      core_rdata <= regs[req_addr];
      if (req_write) begin
        regs[req_addr] <= req_wdata;
        core_writes++;
      end
    end else if (busy) begin
      delay <= delay - 3'd1;
    end
  end

  // One AHB transfer. The bus is driven and sampled at the falling edge to
  // keep clear of the slave's rising edge.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    @(negedge clk_fab);
    start_cycle = fab_cycle;
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    #1;
    while (!hreadyout) begin
      @(negedge clk_fab);
      #1;
    end
    @(negedge clk_fab);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= data;
    #1;
    while (!hreadyout) begin
      @(negedge clk_fab);
      #1;
    end
    read_data = hrdata;
    error = hresp;
    if (write && !error) begin
      okay_writes++;
    end
  endtask

  task automatic expect_access(input string name, input logic write, input logic [11:0] address,
                               input logic [31:0] data, input logic want_error, input logic [31:0] want_data);
    logic [31:0] read_data;
    logic        error;
    transfer(write, address, data, read_data, error);
    if (error != want_error) begin
      $display("FAIL: %s: response %s, expected %s", name, error ? "ERROR" : "OKAY", want_error ? "ERROR" : "OKAY");
      failures++;
    end else if (!write && !error && read_data != want_data) begin
      $display("FAIL: %s: read 0x%08x, expected 0x%08x", name, read_data, want_data);
      failures++;
    end else begin
      $display("  ok: %s", name);
    end
  endtask

  // count the cycles until an access gets OKAY
  task automatic wait_ready(input string name);
    logic [31:0] read_data;
    logic        error;
    int          tries;
    tries = 0;
    error = 1'b1;
    while (error && tries < 64) begin
      transfer(1'b0, 12'h000, '0, read_data, error);
      tries++;
    end
    if (error) begin
      $display("FAIL: %s: bridge never became ready", name);
      failures++;
    end else if (start_cycle - release_cycle > READY_LIMIT) begin
      $display("FAIL: %s: first OKAY address phase %0d cycles after the release", name, start_cycle - release_cycle);
      failures++;
    end else begin
      $display("  ok: %s: first OKAY address phase %0d clk_fab cycles after the release", name, start_cycle - release_cycle);
    end
  endtask

  initial begin
    bad_expect = $test$plusargs("bad_expect");
    $display("sb_ahb_bridge: both resets asserted");
    repeat (8) @(posedge clk_fab);
    rst_core_n <= 1'b1;
    rst_fab_n <= 1'b1;
    release_cycle = fab_cycle;

    // first cycle after the slave's own reset ends
    wait (fab_rst_n === 1'b1);
    $display("sb_ahb_bridge: access in the first cycle after the fabric reset ends");
    expect_access("first access after both resets", 1'b1, 12'h010, 32'h1111_1111, 1'b1, '0);
    wait_ready("bridge ready after both resets");

    $display("sb_ahb_bridge: write and read");
    expect_access("write 0x100", 1'b1, 12'h100, 32'hA5A5_0001, 1'b0, '0);
    expect_access("write 0x7FC", 1'b1, 12'h7FC, 32'h0123_4567, 1'b0, '0);
    expect_access("read 0x100", 1'b0, 12'h100, '0, 1'b0, bad_expect ? 32'hA5A5_0002 : 32'hA5A5_0001);
    expect_access("read 0x7FC", 1'b0, 12'h7FC, '0, 1'b0, 32'h0123_4567);
    hsize <= 3'd1;
    expect_access("16-bit read is refused", 1'b0, 12'h100, '0, 1'b1, '0);
    hsize <= 3'd2;
    expect_access("unaligned write is refused", 1'b1, 12'h102, 32'hDEAD_BEEF, 1'b1, '0);
    expect_access("refused write left the word", 1'b0, 12'h100, '0, 1'b0, 32'hA5A5_0001);

    $display("sb_ahb_bridge: core reset alone");
    rst_core_n <= 1'b0;
    repeat (10) @(posedge clk_fab);
    expect_access("write during core reset", 1'b1, 12'h200, 32'h2222_2222, 1'b1, '0);
    expect_access("read during core reset", 1'b0, 12'h100, '0, 1'b1, '0);
    @(posedge clk_fab);
    rst_core_n <= 1'b1;
    release_cycle = fab_cycle;
    $display("sb_ahb_bridge: access in the first cycle after the core reset ends");
    expect_access("first access after core reset", 1'b1, 12'h204, 32'h3333_3333, 1'b1, '0);
    wait_ready("bridge ready after core reset");
    expect_access("core reset cleared the word", 1'b0, 12'h100, '0, 1'b0, '0);
    expect_access("write after core reset", 1'b1, 12'h100, 32'h5A5A_0002, 1'b0, '0);

    $display("sb_ahb_bridge: fabric reset alone");
    rst_fab_n <= 1'b0;
    repeat (4) @(posedge clk_fab);
    rst_fab_n <= 1'b1;
    release_cycle = fab_cycle;
    wait (fab_rst_n === 1'b1);
    $display("sb_ahb_bridge: access in the first cycle after the fabric reset ends");
    expect_access("first access after fabric reset", 1'b1, 12'h208, 32'h4444_4444, 1'b1, '0);
    wait_ready("bridge ready after fabric reset");
    expect_access("fabric reset kept the core word", 1'b0, 12'h100, '0, 1'b0, 32'h5A5A_0002);

    $display("sb_ahb_bridge: core reset during an access");
    fork
      expect_access("access cut by core reset", 1'b0, 12'h100, '0, 1'b1, '0);
      begin
        repeat (2) @(posedge clk_fab);
        rst_core_n <= 1'b0;
      end
    join
    repeat (4) @(posedge clk_fab);
    rst_core_n <= 1'b1;
    release_cycle = fab_cycle;
    wait_ready("bridge ready after cut access");

    $display("sb_ahb_bridge: interrupt");
    core_irq <= 1'b1;
    repeat (4) @(posedge clk_fab);
    if (fab_irq !== 1'b1) begin
      $display("FAIL: interrupt did not reach clk_fab");
      failures++;
    end

    if (core_writes != okay_writes) begin
      $display("FAIL: %0d writes carried out, %0d answered OKAY", core_writes, okay_writes);
      failures++;
    end else begin
      $display("  ok: %0d writes carried out, each answered OKAY", core_writes);
    end

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #(50_000_000);
    $display("FAIL: timeout");
    $finish;
  end

endmodule
