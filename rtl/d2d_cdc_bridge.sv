// Register access bridge, fabric clock to core clock

module d2d_cdc_bridge (
  // fabric side
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  output logic        fab_rst_n,
  output logic        fab_ready,
  input  logic        fab_req,
  input  logic        fab_write,
  input  logic [9:0]  fab_addr,
  input  logic [31:0] fab_wdata,
  output logic        fab_done,
  output logic [31:0] fab_rdata,
  output logic        fab_irq,

  // core side
  input  logic        clk_core,
  input  logic        rst_n,
  output logic        core_req,
  output logic        core_write,
  output logic [9:0]  core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_irq
);

  // fabric half
  logic        core_half_rst_f;
  logic        fab_half_rst;
  logic        fab_seen;
  logic        fab_hold;
  logic        req_toggle;
  logic        ack_f;
  logic        pending;
  logic        write_hold;
  logic [9:0]  addr_hold;
  logic [31:0] wdata_hold;
  logic        irq_f;

  // core half
  logic        fab_rst_n_c;
  logic        fab_half_rst_c;
  logic        core_half_rst;
  logic [1:0]  core_seen;
  logic        core_hold;
  logic        req_c;
  logic        ack_toggle;
  logic        busy;
  logic        start;
  logic [31:0] rdata_hold;

  // synchronize the fabric reset
  d2d_sync u_fab_rst_sync (
    .clk (clk_fab),
    .d   (rst_fab_n),
    .q   (fab_rst_n)
  );

  // cross the reset states of the two halves
  d2d_sync u_core_half_rst_sync (
    .clk (clk_fab),
    .d   (core_half_rst),
    .q   (core_half_rst_f)
  );

  d2d_sync u_fab_rst_core_sync (
    .clk (clk_core),
    .d   (fab_rst_n),
    .q   (fab_rst_n_c)
  );

  d2d_sync u_fab_half_rst_sync (
    .clk (clk_core),
    .d   (fab_half_rst),
    .q   (fab_half_rst_c)
  );

  // hold the fabric half until the core half has been through its reset
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      fab_half_rst <= 1'b1;
      fab_seen <= 1'b0;
    end else if (core_half_rst_f) begin
      fab_half_rst <= 1'b1;
      fab_seen <= 1'b1;
    end else if (fab_seen) begin
      fab_half_rst <= 1'b0;
    end
  end

  // Clear the toggles on the same edge that sets fab_half_rst, so that the
  // core half never sees the reset state ahead of the cleared toggle.
  assign fab_hold = !fab_rst_n || core_half_rst_f || fab_half_rst;
  assign fab_ready = !fab_half_rst;

  // start a request
  always_ff @(posedge clk_fab) begin
    if (fab_req && !pending && !fab_hold) begin
      write_hold <= fab_write;
      addr_hold <= fab_addr;
      wdata_hold <= fab_wdata;
    end
  end

  d2d_sync u_ack_sync (
    .clk (clk_fab),
    .d   (ack_toggle),
    .q   (ack_f)
  );

  always_ff @(posedge clk_fab) begin
    if (fab_hold) begin
      req_toggle <= 1'b0;
      pending <= 1'b0;
      fab_done <= 1'b0;
    end else begin
      fab_done <= 1'b0;
      if (fab_req && !pending) begin
        req_toggle <= !req_toggle;
        pending <= 1'b1;
      end else if (pending && ack_f == req_toggle) begin
        pending <= 1'b0;
        fab_done <= 1'b1;
      end
    end
  end

  // Read data is stable in the core half from before its acknowledge toggles
  // until the next request, so it is taken here without a synchronizer.
  always_ff @(posedge clk_fab) begin
    if (pending && ack_f == req_toggle) begin
      fab_rdata <= rdata_hold;
    end
  end

  // Pass the interrupt to the fabric clock, held low until both halves
  // are out of reset.
  d2d_sync u_irq_sync (
    .clk (clk_fab),
    .d   (core_irq),
    .q   (irq_f)
  );

  always_ff @(posedge clk_fab) begin
    if (fab_hold) begin
      fab_irq <= 1'b0;
    end else begin
      fab_irq <= irq_f;
    end
  end

  // Hold the core half until the fabric half has been seen in reset and the
  // registers have ended any access begun before. An access that ended after
  // the toggles were cleared would acknowledge a request not yet made.
  always_ff @(posedge clk_core) begin
    if (!rst_n || !fab_rst_n_c) begin
      core_half_rst <= 1'b1;
      core_seen <= 2'd0;
    end else if (core_seen == 2'd2) begin
      core_half_rst <= core_half_rst && busy;
    end else if (fab_half_rst_c) begin
      core_seen <= core_seen + 2'd1;
    end
  end

  assign core_hold = !rst_n || !fab_rst_n_c || core_half_rst;

  d2d_sync u_req_sync (
    .clk (clk_core),
    .d   (req_toggle),
    .q   (req_c)
  );

  // carry out one request at a time
  assign start = !core_hold && !busy && req_c != ack_toggle;

  // An access still running in the registers when the fabric side resets is
  // let finish, but its acknowledge is dropped.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (core_done) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_hold) begin
      ack_toggle <= 1'b0;
    end else if (core_done && busy) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_done) begin
      rdata_hold <= core_rdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      core_req <= 1'b0;
    end else begin
      core_req <= start;
    end
  end

  // Request fields are stable while the request toggle is in flight.
  assign core_write = write_hold;
  assign core_addr = addr_hold;
  assign core_wdata = wdata_hold;

endmodule
