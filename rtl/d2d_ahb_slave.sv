// AHB-Lite register slave

module d2d_ahb_slave (
  input  logic        clk_fab,
  input  logic        rst_fab_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // bridge
  input  logic        bridge_ready,
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [9:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic [31:0] bridge_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        accept;
  logic        legal;
  logic        write_hold;
  logic [9:0]  addr_hold;

  // take an address phase
  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign legal = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00 && bridge_ready;

  always_ff @(posedge clk_fab) begin
    if (accept) begin
      write_hold <= ahb_hwrite;
      addr_hold <= ahb_haddr[11:2];
    end
  end

  // start the access in the first data-phase cycle, when the write data is on the bus
  assign bridge_req = state == ISSUE && bridge_ready;
  assign bridge_write = write_hold;
  assign bridge_addr = addr_hold;
  assign bridge_wdata = ahb_hwdata;

  // Outputs are registered, so every transfer has at least one wait state and
  // an ERROR takes its two cycles from the state register.
  // Reset by the raw rst_fab_n, because AHB-Lite releases HRESETn synchronously
  // to HCLK and a master may start a transfer in the first cycle after it. The
  // bridge is still in reset in that cycle, so the transfer gets ERROR.
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          ahb_hreadyout <= 1'b1;
          if (accept && legal) begin
            state <= ISSUE;
            ahb_hreadyout <= 1'b0;
          end else if (accept) begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end
        ISSUE: begin
          if (bridge_ready) begin
            state <= WAIT;
          end else begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end
        end
        WAIT: begin
          if (bridge_done) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= bridge_rdata;
          end else if (!bridge_ready) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
