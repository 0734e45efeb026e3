// Retry buffer, 64 x 512

module d2d_retry_buf
  import d2d_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  write,
  input  logic [5:0]            write_address,
  input  logic [SLICE_BITS-1:0] write_data,
  input  logic                  read,
  input  logic [5:0]            read_address,
  output logic [SLICE_BITS-1:0] read_data,
  output logic                  read_valid
);

  logic [5:0] address;
  logic chip_enable;

  // give the write the port
  assign address = write ? write_address : read_address;
  assign chip_enable = write | read;

  d2d_sram_64x256 u_sram_low (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(write),
    .address(address),
    .write_data(write_data[255:0]),
    .read_data(read_data[255:0])
  );

  d2d_sram_64x256 u_sram_high (
    .clk(clk),
    .chip_enable(chip_enable),
    .write_enable(write),
    .address(address),
    .write_data(write_data[511:256]),
    .read_data(read_data[511:256])
  );

  // A read lost to a write still reports valid, so the
  // slot collision shows as an error at the output stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

endmodule
