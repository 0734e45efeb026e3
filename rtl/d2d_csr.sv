// Top registers, counters and partition register bus

module d2d_csr
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // bridge
  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [9:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_done,
  output logic [31:0]  bus_rdata,
  output logic         irq,

  // retry
  output logic [15:0]  cfg_replay_timeout,
  output logic [15:0]  cfg_nak_timeout,
  output logic [7:0]   cfg_retrain_limit,
  output logic [7:0]   cfg_holdoff,
  input  logic         ev_crc_err,
  input  logic         ev_nak_sent,
  input  logic         ev_nak_rcvd,
  input  logic         ev_replay,
  input  logic         ev_retrain,
  input  logic         ev_seq_drop,
  input  logic [7:0]   tx_seq,
  input  logic [7:0]   rx_expected,
  input  logic [6:0]   unacked,
  input  logic         fab_err,
  input  logic         ev_tx_cancel,

  // partition register bus
  output logic [3:0]   csr_valid,
  output logic         csr_write,
  output logic [7:0]   csr_addr,
  output logic [15:0]  csr_wdata,
  input  logic [3:0]   csr_rvalid,
  input  logic [63:0]  csr_rdata,

  // trainer
  output logic         link_en,
  output logic         sw_retrain,
  output logic         sw_commit,
  output logic [7:0]   err_thresh,
  output logic [111:0] rx_maps,
  output logic [111:0] tx_maps,
  output logic [7:0]   train_tx_seq,
  input  logic [3:0]   train_state,
  input  logic         train_fail,
  input  logic [3:0]   fail_code,
  input  logic         commit_busy,
  input  logic         link_up,
  input  logic         rx_flit_on,
  input  logic         tx_hold,
  input  logic         ev_train_fail,
  input  logic         ev_commit_done,
  input  logic         ev_commit_abort,
  input  logic         ev_lane_err,
  input  logic         seq_lost,
  input  logic         seq_clear,
  input  logic         map_wr,
  input  logic         map_tx,
  input  logic [1:0]   map_mod,
  input  logic         map_half,
  input  logic [13:0]  map_value,
  input  logic         pt_valid,
  input  logic         pt_write,
  input  logic [3:0]   pt_mods,
  input  logic [7:0]   pt_addr,
  input  logic [15:0]  pt_wdata,
  output logic         pt_ready,
  output logic         pt_rvalid,
  output logic [63:0]  pt_rdata,

  // sideband and mailboxes
  output logic         mb_tx_start,
  output logic [7:0]   mb_tx_last,
  input  logic         mb_tx_busy,
  input  logic         mb_tx_done,
  output logic         mb_rx_full,
  input  logic         mb_rx_done,
  input  logic [7:0]   mb_rx_last,
  output logic         mem_req,
  output logic         mem_write,
  output logic         mem_rx,
  output logic [7:0]   mem_addr,
  output logic [31:0]  mem_wdata,
  input  logic         mem_ack,
  input  logic [31:0]  mem_rdata,
  input  logic         ev_sb_crc,
  input  logic         ev_sb_unexp,
  input  logic         ev_sb_resend
);

  localparam int COUNTERS = 13;
  localparam int SEQ_LOST_COUNTER = 11;
  localparam int IRQ_BITS = 12;
  localparam logic [31:0] BLOCK_ID = 32'hD2D0_0001;

  // top register word addresses
  localparam logic [7:0] A_ID = 8'h00;
  localparam logic [7:0] A_CTRL = 8'h01;
  localparam logic [7:0] A_STATUS = 8'h02;
  localparam logic [7:0] A_IRQ_STATUS = 8'h03;
  localparam logic [7:0] A_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] A_ERR_THRESH = 8'h05;
  localparam logic [7:0] A_RETRY_TIMERS = 8'h06;
  localparam logic [7:0] A_RETRY_LIMITS = 8'h07;
  localparam logic [7:0] A_RETRY_STATE = 8'h08;
  localparam logic [7:0] A_COUNTER = 8'h10;
  localparam logic [7:0] A_RX_MAP = 8'h20;
  localparam logic [7:0] A_TX_MAP = 8'h24;
  localparam logic [7:0] A_MB_TX_CTRL = 8'h28;
  localparam logic [7:0] A_MB_RX_STATUS = 8'h29;

  typedef enum logic [1:0] {
    REGION_TOP,
    REGION_TX_MAILBOX,
    REGION_RX_MAILBOX,
    REGION_WINDOW
  } region_t;

  typedef enum logic [2:0] {
    IDLE,
    TOP,
    MEMORY,
    WINDOW,
    WINDOW_READ
  } state_t;

  state_t      state;
  logic        cmd_write;
  logic [9:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  region_t     cmd_region;
  logic [7:0]  cmd_word;
  logic        top_write;

  logic [1:0]  part_sel;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_event;
  logic        link_up_q;
  logic        rx_full;
  logic [7:0]  rx_last;
  logic [COUNTERS-1:0] count_event;
  logic [16:0] lost_sum;
  logic [COUNTERS-1:0][15:0] counter;
  logic [3:0][1:0][13:0] rx_map;
  logic [3:0][1:0][13:0] tx_map;
  logic        maps_open;
  logic [31:0] top_rdata;

  logic        bus_read_busy;
  logic        bus_read_train;
  logic        window_issue;

  // take a request from the bridge
  always_ff @(posedge clk) begin
    if (bus_req) begin
      cmd_write <= bus_write;
      cmd_addr <= bus_addr;
      cmd_wdata <= bus_wdata;
    end
  end

  assign cmd_region = region_t'(cmd_addr[9:8]);
  assign cmd_word = cmd_addr[7:0];
  assign top_write = state == TOP && cmd_write;

  // sequence one access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      bus_done <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_done <= 1'b0;
      case (state)
        IDLE: begin
          if (bus_req) begin
            case (region_t'(bus_addr[9:8]))
              REGION_TOP: state <= TOP;
              REGION_WINDOW: state <= WINDOW;
              default: state <= MEMORY;
            endcase
          end
        end
        TOP: begin
          bus_done <= 1'b1;
          bus_rdata <= top_rdata;
          state <= IDLE;
        end
        MEMORY: begin
          if (cmd_write && (cmd_region == REGION_RX_MAILBOX || mb_tx_busy)) begin
            bus_done <= 1'b1;
            state <= IDLE;
          end else if (mem_ack) begin
            bus_done <= 1'b1;
            bus_rdata <= mem_rdata;
            state <= IDLE;
          end
        end
        WINDOW: begin
          if (window_issue && cmd_write) begin
            bus_done <= 1'b1;
            state <= IDLE;
          end else if (window_issue) begin
            state <= WINDOW_READ;
          end
        end
        default: begin
          if (|csr_rvalid) begin
            bus_done <= 1'b1;
            bus_rdata <= {16'd0, csr_rdata[16*part_sel +: 16]};
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // reach the mailboxes through the sideband unit
  assign mem_req = state == MEMORY && !(cmd_write && (cmd_region == REGION_RX_MAILBOX || mb_tx_busy));
  assign mem_write = cmd_write;
  assign mem_rx = cmd_region == REGION_RX_MAILBOX;
  assign mem_addr = cmd_word;
  assign mem_wdata = cmd_wdata;

  // share the partition bus, trainer first
  assign pt_ready = !bus_read_busy;
  assign window_issue = state == WINDOW && !bus_read_busy && !pt_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_valid <= '0;
      bus_read_busy <= 1'b0;
      bus_read_train <= 1'b0;
      pt_rvalid <= 1'b0;
    end else begin
      csr_valid <= '0;
      pt_rvalid <= 1'b0;
      if (pt_valid && pt_ready) begin
        csr_valid <= pt_mods;
        bus_read_busy <= !pt_write;
        bus_read_train <= 1'b1;
      end else if (window_issue) begin
        csr_valid <= 4'b0001 << part_sel;
        bus_read_busy <= !cmd_write;
        bus_read_train <= 1'b0;
      end else if (bus_read_busy && |csr_rvalid) begin
        bus_read_busy <= 1'b0;
        pt_rvalid <= bus_read_train;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pt_valid && pt_ready) begin
      csr_write <= pt_write;
      csr_addr <= pt_addr;
      csr_wdata <= pt_wdata;
    end else if (window_issue) begin
      csr_write <= cmd_write;
      csr_addr <= cmd_word;
      csr_wdata <= cmd_wdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (|csr_rvalid) begin
      pt_rdata <= csr_rdata;
    end
  end

  // hold the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_en <= 1'b1;
      part_sel <= 2'd0;
      sw_retrain <= 1'b0;
      sw_commit <= 1'b0;
      err_thresh <= 8'd0;
      cfg_replay_timeout <= 16'd1024;
      cfg_nak_timeout <= 16'd512;
      cfg_retrain_limit <= 8'd8;
      cfg_holdoff <= 8'd128;
      irq_enable <= '0;
    end else begin
      sw_retrain <= top_write && cmd_word == A_CTRL && cmd_wdata[1];
      sw_commit <= top_write && cmd_word == A_CTRL && cmd_wdata[2];
      if (top_write && cmd_word == A_CTRL) begin
        link_en <= cmd_wdata[0];
        part_sel <= cmd_wdata[5:4];
      end
      if (top_write && cmd_word == A_IRQ_ENABLE) begin
        irq_enable <= cmd_wdata[IRQ_BITS-1:0];
      end
      if (top_write && cmd_word == A_ERR_THRESH) begin
        err_thresh <= cmd_wdata[7:0];
      end
      if (top_write && cmd_word == A_RETRY_TIMERS) begin
        cfg_replay_timeout <= cmd_wdata[15:0];
        cfg_nak_timeout <= cmd_wdata[31:16];
      end
      if (top_write && cmd_word == A_RETRY_LIMITS) begin
        cfg_retrain_limit <= cmd_wdata[7:0];
        cfg_holdoff <= cmd_wdata[15:8];
      end
    end
  end

  assign train_tx_seq = tx_seq;

  // keep the lane maps, the trainer's writes first
  assign maps_open = link_up && !commit_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < MODULES; m++) begin
        rx_map[m][0] <= MAP_IDENTITY;
        rx_map[m][1] <= MAP_IDENTITY;
        tx_map[m][0] <= MAP_IDENTITY;
        tx_map[m][1] <= MAP_IDENTITY;
      end
    end else if (map_wr && map_tx) begin
      tx_map[map_mod][map_half] <= map_value;
    end else if (map_wr) begin
      rx_map[map_mod][map_half] <= map_value;
    end else if (top_write && maps_open && cmd_word[7:2] == A_RX_MAP[7:2]) begin
      rx_map[cmd_word[1:0]][0] <= cmd_wdata[13:0];
      rx_map[cmd_word[1:0]][1] <= cmd_wdata[29:16];
    end
  end

  assign rx_maps = rx_map;
  assign tx_maps = tx_map;

  // start and release the mailboxes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mb_tx_start <= 1'b0;
      mb_tx_last <= 8'd0;
    end else begin
      mb_tx_start <= 1'b0;
      if (top_write && cmd_word == A_MB_TX_CTRL && !mb_tx_busy && !mb_tx_start) begin
        mb_tx_last <= cmd_wdata[7:0];
        mb_tx_start <= cmd_wdata[8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_full <= 1'b0;
      rx_last <= 8'd0;
    end else if (mb_rx_done) begin
      rx_full <= 1'b1;
      rx_last <= mb_rx_last;
    end else if (top_write && cmd_word == A_MB_RX_STATUS && cmd_wdata[8]) begin
      rx_full <= 1'b0;
    end
  end

  assign mb_rx_full = rx_full;

  // Count events, one a cycle. CNT_SEQ_LOST instead adds the unacknowledged
  // flits that each sequence clear discards.
  assign count_event = {ev_tx_cancel, 1'b0, ev_sb_resend, ev_sb_unexp, ev_sb_crc, ev_lane_err, fab_err,
                        ev_seq_drop, ev_retrain, ev_replay, ev_nak_rcvd, ev_nak_sent, ev_crc_err};
  assign lost_sum = {1'b0, counter[SEQ_LOST_COUNTER]} + 17'(unacked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        if (top_write && cmd_word == A_COUNTER + 8'(k)) begin
          counter[k] <= 16'd0;
        end else if (count_event[k] && counter[k] != 16'hFFFF) begin
          counter[k] <= counter[k] + 16'd1;
        end else if (k == SEQ_LOST_COUNTER && seq_clear) begin
          counter[k] <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
        end
      end
    end
  end

  // raise interrupts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= link_up;
    end
  end

  assign irq_event = {seq_clear, ev_lane_err, ev_sb_crc || ev_sb_unexp, ev_retrain, fab_err, mb_rx_done, mb_tx_done,
                      ev_commit_abort, ev_commit_done, ev_train_fail, link_up_q && !link_up, link_up && !link_up_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      for (int k = 0; k < IRQ_BITS; k++) begin
        if (irq_event[k]) begin
          irq_status[k] <= 1'b1;
        end else if (top_write && cmd_word == A_IRQ_STATUS && cmd_wdata[k]) begin
          irq_status[k] <= 1'b0;
        end
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // read the top registers
  always_comb begin
    top_rdata = '0;
    case (cmd_word)
      A_ID: top_rdata = BLOCK_ID;
      A_CTRL: top_rdata = {26'd0, part_sel, 3'd0, link_en};
      A_STATUS: top_rdata = {16'd0, tx_hold, seq_lost, rx_full, mb_tx_busy, fail_code, commit_busy, train_fail, rx_flit_on, link_up, train_state};
      A_IRQ_STATUS: top_rdata = 32'(irq_status);
      A_IRQ_ENABLE: top_rdata = 32'(irq_enable);
      A_ERR_THRESH: top_rdata = {24'd0, err_thresh};
      A_RETRY_TIMERS: top_rdata = {cfg_nak_timeout, cfg_replay_timeout};
      A_RETRY_LIMITS: top_rdata = {16'd0, cfg_holdoff, cfg_retrain_limit};
      A_RETRY_STATE: top_rdata = {9'd0, unacked, rx_expected, tx_seq};
      A_MB_TX_CTRL: top_rdata = {23'd0, mb_tx_busy, mb_tx_last};
      A_MB_RX_STATUS: top_rdata = {23'd0, rx_full, rx_last};
      default: begin
        if (cmd_word >= A_COUNTER && cmd_word < A_COUNTER + 8'(COUNTERS)) begin
          top_rdata = {16'd0, counter[4'(cmd_word - A_COUNTER)]};
        end else if (cmd_word[7:2] == A_RX_MAP[7:2]) begin
          top_rdata = {2'd0, rx_map[cmd_word[1:0]][1], 2'd0, rx_map[cmd_word[1:0]][0]};
        end else if (cmd_word[7:2] == A_TX_MAP[7:2]) begin
          top_rdata = {2'd0, tx_map[cmd_word[1:0]][1], 2'd0, tx_map[cmd_word[1:0]][0]};
        end
      end
    endcase
  end

endmodule
