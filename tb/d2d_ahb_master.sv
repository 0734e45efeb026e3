// AHB-Lite master for the testbench

module d2d_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int unsigned transfers;
  int unsigned errors;
  bit aborted;

  // A single slave sits on the bus, so its own ready closes every phase
  assign hready = hreadyout;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    transfers = 0;
    errors = 0;
    aborted = 1'b0;
  end

  // Drop the bus at once when the fabric reset asserts
  always @(negedge hresetn) begin
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  end

  // Wait for the end of a phase: sampled at the falling edge, ends at the next rising edge
  task automatic wait_phase_end(output logic error);
    error = 1'b0;
    forever begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        aborted = 1'b1;
        error = 1'b1;
        return;
      end
      if (hreadyout === 1'b1) begin
        error = (hresp === 1'b1);
        @(posedge hclk);
        return;
      end
    end
  endtask

  // Run one transfer, address phase then data phase
  task automatic run_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output logic error);
    logic ignored;
    aborted = 1'b0;
    read_data = '0;
    // Drive just after the rising edge, so the slave samples the new values at the next one
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    wait_phase_end(ignored);
    if (aborted) begin
      error = 1'b1;
      return;
    end
    #0.1;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    if (write)
      hwdata = write_data;

    // Read data is taken in the cycle that ends the data phase
    forever begin
      @(negedge hclk);
      if (hresetn !== 1'b1) begin
        aborted = 1'b1;
        error = 1'b1;
        return;
      end
      if (hreadyout === 1'b1) begin
        read_data = hrdata;
        error = (hresp === 1'b1);
        break;
      end
    end
    transfers++;
    if (error)
      errors++;
  endtask

  // One process runs every transfer, so that the tasks below stay small where the testbench calls them
  logic request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0] request_size;
  logic [31:0] result_data;
  logic result_error;
  bit busy;
  event request_start;
  event request_end;

  initial begin
    busy = 1'b0;
    forever begin
      @(request_start);
      run_transfer(request_write, request_address, request_data, request_size, result_data, result_error);
      busy = 1'b0;
      -> request_end;
    end
  end

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                          input logic [2:0] size, output logic [31:0] read_data, output logic error);
    if (busy)
      $error("AHB master: a transfer was asked for while one is running");
    busy = 1'b1;
    request_write = write;
    request_address = address;
    request_data = write_data;
    request_size = size;
    -> request_start;
    @(request_end);
    read_data = result_data;
    error = result_error;
  endtask

  task automatic write32(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    transfer(1'b1, address, data, 3'd2, unused, error);
  endtask

  task automatic read32(input logic [11:0] address, output logic [31:0] data, output logic error);
    transfer(1'b0, address, '0, 3'd2, data, error);
  endtask

endmodule
