// Sideband messages and mailboxes

module d2d_sideband
  import d2d_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PHY sideband
  output logic [31:0] phy_sb_tx_data,
  output logic        phy_sb_tx_valid,
  input  logic        phy_sb_tx_ready,
  input  logic [31:0] phy_sb_rx_data,
  input  logic        phy_sb_rx_valid,

  // trainer requests and their answers
  input  logic        req_valid,
  input  logic [7:0]  req_opcode,
  input  logic [39:0] req_payload,
  input  logic        req_cancel,
  output logic        req_ready,
  output logic        resp_valid,
  output logic [3:0]  resp_status,
  output logic [39:0] resp_payload,

  // far die requests for the trainer
  output logic        ind_valid,
  output logic [7:0]  ind_opcode,
  output logic [39:0] ind_payload,
  input  logic        ind_done,
  input  logic [3:0]  ind_status,
  input  logic        ind_waiting,
  output logic        ind_param_again,
  input  logic        seq_lost,

  // mailbox control
  input  logic        mb_tx_start,
  input  logic [7:0]  mb_tx_last,
  output logic        mb_tx_busy,
  output logic        mb_tx_done,
  input  logic        mb_rx_full,
  output logic        mb_rx_done,
  output logic [7:0]  mb_rx_last,

  // mailbox access from the registers
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic        mem_rx,
  input  logic [7:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_ack,
  output logic [31:0] mem_rdata,

  // events
  output logic        ev_sb_crc,
  output logic        ev_sb_unexp,
  output logic        ev_sb_resend
);

  localparam logic [39:0] OWN_PARAM = {28'd0, 4'(DESKEW_DEPTH), PROTOCOL_VERSION};
  localparam logic [39:0] SEQ_LOST_BIT = 40'd1 << PARAM_SEQ_LOST;
  localparam logic [39:0] WAITING_BIT = 40'd1 << PARAM_WAITING;
  localparam int HELD_LIMIT = 63;

  typedef enum logic [1:0] {
    REQ_IDLE,
    REQ_SEND,
    REQ_WAIT
  } req_state_t;

  typedef enum logic [1:0] {
    TX_IDLE,
    TX_HIGH,
    TX_LOW
  } tx_state_t;

  typedef enum logic [2:0] {
    MB_IDLE,
    MB_READ,
    MB_LOAD,
    MB_DATA_REQ,
    MB_DATA_WAIT,
    MB_DONE_REQ,
    MB_DONE_WAIT,
    MB_BACKOFF
  } mb_state_t;

  // compute the CRC-8 of bits 63:8, most significant bit first
  function automatic logic [7:0] crc8(input logic [55:0] bits);
    logic [7:0] crc;
    crc = 8'd0;
    for (int i = 55; i >= 0; i--) begin
      if (crc[7] ^ bits[i]) begin
        crc = {crc[6:0], 1'b0} ^ CRC8_POLY;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // receive path
  logic [31:0] held_word;
  logic        held_valid;
  logic [5:0]  held_age;
  logic [63:0] pair;
  logic        pair_valid;
  logic [63:8] message;
  logic        message_valid;
  logic        crc_good;
  logic [7:0]  rx_opcode;
  logic [3:0]  rx_tag;
  logic [3:0]  rx_status;
  logic [39:0] rx_payload;
  logic        rx_response;
  logic        rx_request;
  logic        rx_known;

  // requester
  req_state_t  req_state;
  logic [7:0]  out_opcode;
  logic [3:0]  out_tag;
  logic [39:0] out_payload;
  logic        out_mailbox;
  logic [3:0]  next_tag;
  logic [9:0]  resend_timer;
  logic        answer;
  logic        mb_req_valid;
  logic [7:0]  mb_req_opcode;
  logic [39:0] mb_req_payload;
  logic        mb_take;
  logic        train_take;

  // responder
  logic        last_valid;
  logic [7:0]  last_opcode;
  logic [3:0]  last_tag;
  logic [3:0]  last_status;
  logic [39:0] last_payload;
  logic        slot_valid;
  logic [7:0]  slot_opcode;
  logic [3:0]  slot_tag;
  logic [3:0]  slot_status;
  logic [39:0] slot_payload;
  logic        serving;
  logic [3:0]  cur_tag;
  logic        repeat_request;
  logic        new_request;
  logic        answer_again;
  logic        rx_write;
  logic [39:0] own_param;

  // transmitter
  tx_state_t   tx_state;
  logic [63:0] tx_message;
  logic [55:0] tx_body;

  // mailbox engine
  mb_state_t   mb_state;
  logic [7:0]  mb_index;
  logic [7:0]  mb_last;
  logic [31:0] mb_word;
  logic        mb_answer;
  logic        mb_busy_answer;
  logic        mb_done_next;
  logic [9:0]  mb_timer;

  // memories
  logic        tx_ram_enable;
  logic        tx_ram_write;
  logic [7:0]  tx_ram_addr;
  logic [31:0] tx_ram_rdata;
  logic        rx_ram_enable;
  logic        rx_ram_write;
  logic [7:0]  rx_ram_addr;
  logic [31:0] rx_ram_wdata;
  logic [31:0] rx_ram_rdata;
  logic        mem_grant;
  logic        mem_busy;
  logic        mem_busy_rx;

  // pair the words of a message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_age <= 6'd0;
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= 1'b0;
      if (phy_sb_rx_valid && held_valid) begin
        pair_valid <= 1'b1;
        held_valid <= 1'b0;
      end else if (phy_sb_rx_valid) begin
        held_valid <= 1'b1;
        held_age <= 6'd0;
      end else if (held_valid && held_age == 6'(HELD_LIMIT)) begin
        held_valid <= 1'b0;
      end else if (held_valid) begin
        held_age <= held_age + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phy_sb_rx_valid && held_valid) begin
      pair <= {held_word, phy_sb_rx_data};
    end
    if (phy_sb_rx_valid && !held_valid) begin
      held_word <= phy_sb_rx_data;
    end
  end

  // check the CRC
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      message <= pair[63:8];
      crc_good <= crc8(pair[63:8]) == pair[7:0];
    end
  end

  // decode
  assign rx_opcode = message[63:56];
  assign rx_tag = message[55:52];
  assign rx_status = message[51:48];
  assign rx_payload = message[47:8];
  assign rx_response = message_valid && crc_good && rx_opcode[7];
  assign rx_request = message_valid && crc_good && !rx_opcode[7];
  assign rx_known = rx_opcode >= SB_PARAM && rx_opcode <= SB_MB_DONE;

  assign answer = rx_response && req_state == REQ_WAIT && rx_opcode == {1'b1, out_opcode[6:0]} && rx_tag == out_tag;

  assign repeat_request = last_valid && rx_tag != 4'd0 && rx_opcode == last_opcode && rx_tag == last_tag;
  assign new_request = rx_request && rx_known && !slot_valid && !serving && !repeat_request;
  assign answer_again = rx_request && rx_known && repeat_request && !slot_valid && !serving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_sb_crc <= 1'b0;
      ev_sb_unexp <= 1'b0;
    end else begin
      ev_sb_crc <= message_valid && !crc_good;
      ev_sb_unexp <= (rx_response && !answer) || (rx_request && !rx_known);
    end
  end

  // take requests, the trainer's first
  assign train_take = req_state == REQ_IDLE && req_valid;
  assign mb_take = req_state == REQ_IDLE && !req_valid && mb_req_valid;
  assign req_ready = train_take;

  always_ff @(posedge clk) begin
    if (train_take) begin
      out_opcode <= req_opcode;
      out_payload <= req_payload;
      out_mailbox <= 1'b0;
    end else if (mb_take) begin
      out_opcode <= mb_req_opcode;
      out_payload <= mb_req_payload;
      out_mailbox <= 1'b1;
    end
  end

  // Tag 0 marks the first request after reset and is never reused, so the
  // far die always carries it out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_tag <= 4'd0;
    end else if (train_take || mb_take) begin
      next_tag <= next_tag == 4'd15 ? 4'd1 : next_tag + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (train_take || mb_take) begin
      out_tag <= next_tag;
    end
  end

  // send, wait and resend
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_state <= REQ_IDLE;
      resend_timer <= 10'd0;
      ev_sb_resend <= 1'b0;
    end else begin
      ev_sb_resend <= 1'b0;
      case (req_state)
        REQ_IDLE: begin
          if (train_take || mb_take) begin
            req_state <= REQ_SEND;
          end
        end
        REQ_SEND: begin
          if (req_cancel && !out_mailbox) begin
            req_state <= REQ_IDLE;
          end else if (tx_state == TX_IDLE && !slot_valid) begin
            req_state <= REQ_WAIT;
            resend_timer <= 10'd0;
          end
        end
        default: begin
          if (req_cancel && !out_mailbox) begin
            req_state <= REQ_IDLE;
          end else if (answer) begin
            req_state <= REQ_IDLE;
          end else if (resend_timer == 10'(SB_RESEND_CYCLES - 1)) begin
            req_state <= REQ_SEND;
            ev_sb_resend <= 1'b1;
          end else begin
            resend_timer <= resend_timer + 10'd1;
          end
        end
      endcase
    end
  end

  // hand answers back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      mb_answer <= 1'b0;
    end else begin
      resp_valid <= answer && !out_mailbox && !req_cancel;
      mb_answer <= answer && out_mailbox;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      resp_status <= rx_status;
      resp_payload <= rx_payload;
    end
  end

  // answer PARAM with this die's own parameters and flags
  assign own_param = OWN_PARAM | (seq_lost ? SEQ_LOST_BIT : '0) | (ind_waiting ? WAITING_BIT : '0);

  // serve far die requests
  assign rx_write = new_request && rx_opcode == SB_MB_DATA && !mb_rx_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving <= 1'b0;
      slot_valid <= 1'b0;
      last_valid <= 1'b0;
      mb_rx_done <= 1'b0;
    end else begin
      mb_rx_done <= 1'b0;
      if (tx_state == TX_IDLE && slot_valid) begin
        slot_valid <= 1'b0;
      end
      if (answer_again) begin
        slot_valid <= 1'b1;
      end else if (new_request && (rx_opcode == SB_MB_DATA || rx_opcode == SB_MB_DONE)) begin
        slot_valid <= 1'b1;
        if (!mb_rx_full) begin
          last_valid <= 1'b1;
          mb_rx_done <= rx_opcode == SB_MB_DONE;
        end
      end else if (new_request) begin
        serving <= 1'b1;
      end else if (serving && ind_done) begin
        serving <= 1'b0;
        slot_valid <= 1'b1;
        last_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_again) begin
      slot_opcode <= {1'b1, last_opcode[6:0]};
      slot_tag <= last_tag;
      slot_status <= last_status;
      slot_payload <= last_payload;
    end else if (new_request && (rx_opcode == SB_MB_DATA || rx_opcode == SB_MB_DONE)) begin
      slot_opcode <= {1'b1, rx_opcode[6:0]};
      slot_tag <= rx_tag;
      slot_status <= mb_rx_full ? SB_BUSY : SB_DONE;
      slot_payload <= rx_payload;
    end else if (serving && ind_done) begin
      slot_opcode <= {1'b1, ind_opcode[6:0]};
      slot_tag <= cur_tag;
      slot_status <= ind_status;
      slot_payload <= ind_opcode == SB_PARAM ? own_param : ind_payload;
    end
  end

  // A BUSY answer is not recorded, so the resend is judged again.
  always_ff @(posedge clk) begin
    if (new_request && (rx_opcode == SB_MB_DATA || rx_opcode == SB_MB_DONE) && !mb_rx_full) begin
      last_opcode <= rx_opcode;
      last_tag <= rx_tag;
      last_status <= SB_DONE;
      last_payload <= rx_payload;
    end else if (serving && ind_done) begin
      last_opcode <= ind_opcode;
      last_tag <= cur_tag;
      last_status <= ind_status;
      last_payload <= ind_opcode == SB_PARAM ? own_param : ind_payload;
    end
  end

  always_ff @(posedge clk) begin
    if (new_request && rx_opcode != SB_MB_DATA && rx_opcode != SB_MB_DONE) begin
      ind_opcode <= rx_opcode;
      ind_payload <= rx_payload;
      cur_tag <= rx_tag;
    end
  end

  assign ind_valid = serving;

  // A resent PARAM gets the stored answer, but the trainer still hears of
  // it: the far die resends only while it waits in that exchange, and the
  // trainer may have started since the first copy and forgotten it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ind_param_again <= 1'b0;
    end else begin
      ind_param_again <= answer_again && rx_opcode == SB_PARAM;
    end
  end
  assign mb_rx_last = slot_payload[39:32];

  // transmit a message as two words, answers first
  assign tx_body = slot_valid ? {slot_opcode, slot_tag, slot_status, slot_payload}
                              : {out_opcode, out_tag, 4'd0, out_payload};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_state <= TX_IDLE;
    end else begin
      case (tx_state)
        TX_IDLE: begin
          if (slot_valid || req_state == REQ_SEND) begin
            tx_state <= TX_HIGH;
          end
        end
        TX_HIGH: begin
          if (phy_sb_tx_ready) begin
            tx_state <= TX_LOW;
          end
        end
        default: begin
          if (phy_sb_tx_ready) begin
            tx_state <= TX_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tx_state == TX_IDLE) begin
      tx_message <= {tx_body, crc8(tx_body)};
    end
  end

  assign phy_sb_tx_valid = tx_state != TX_IDLE;
  assign phy_sb_tx_data = tx_state == TX_HIGH ? tx_message[63:32] : tx_message[31:0];

  // send the TX mailbox
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mb_state <= MB_IDLE;
      mb_tx_done <= 1'b0;
    end else begin
      mb_tx_done <= 1'b0;
      case (mb_state)
        MB_IDLE: begin
          if (mb_tx_start) begin
            mb_state <= MB_READ;
          end
        end
        MB_READ: begin
          mb_state <= MB_LOAD;
        end
        MB_LOAD: begin
          mb_state <= MB_DATA_REQ;
        end
        MB_DATA_REQ: begin
          if (mb_take) begin
            mb_state <= MB_DATA_WAIT;
          end
        end
        MB_DATA_WAIT: begin
          if (mb_busy_answer) begin
            mb_state <= MB_BACKOFF;
          end else if (mb_answer && mb_index == mb_last) begin
            mb_state <= MB_DONE_REQ;
          end else if (mb_answer) begin
            mb_state <= MB_READ;
          end
        end
        MB_DONE_REQ: begin
          if (mb_take) begin
            mb_state <= MB_DONE_WAIT;
          end
        end
        MB_DONE_WAIT: begin
          if (mb_busy_answer) begin
            mb_state <= MB_BACKOFF;
          end else if (mb_answer) begin
            mb_state <= MB_IDLE;
            mb_tx_done <= 1'b1;
          end
        end
        default: begin
          if (mb_timer == 10'(SB_RESEND_CYCLES - 1)) begin
            mb_state <= mb_done_next ? MB_DONE_REQ : MB_DATA_REQ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mb_state == MB_IDLE && mb_tx_start) begin
      mb_index <= 8'd0;
      mb_last <= mb_tx_last;
    end else if (mb_state == MB_DATA_WAIT && mb_answer && !mb_busy_answer) begin
      mb_index <= mb_index + 8'd1;
    end
    if (mb_state == MB_LOAD) begin
      mb_word <= tx_ram_rdata;
    end
  end

  // Back off after a BUSY answer and ask again as a new request, so that a
  // full mailbox at the far die never holds up the trainer's requests.
  assign mb_busy_answer = mb_answer && resp_status == SB_BUSY;

  always_ff @(posedge clk) begin
    if (mb_busy_answer) begin
      mb_timer <= 10'd0;
      mb_done_next <= mb_state == MB_DONE_WAIT;
    end else begin
      mb_timer <= mb_timer + 10'd1;
    end
  end

  assign mb_tx_busy = mb_state != MB_IDLE;
  assign mb_req_valid = mb_state == MB_DATA_REQ || mb_state == MB_DONE_REQ;
  assign mb_req_opcode = mb_state == MB_DONE_REQ ? SB_MB_DONE : SB_MB_DATA;
  assign mb_req_payload = mb_state == MB_DONE_REQ ? {mb_last, 32'd0} : {mb_index, mb_word};

  // share each SRAM port, the sideband first
  assign mem_grant = mem_req && !mem_busy && (mem_rx ? !rx_write : mb_state != MB_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_busy <= 1'b0;
    end else begin
      mem_busy <= mem_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_grant) begin
      mem_busy_rx <= mem_rx;
    end
  end

  assign mem_ack = mem_busy;
  assign mem_rdata = mem_busy_rx ? rx_ram_rdata : tx_ram_rdata;

  assign tx_ram_enable = mb_state == MB_READ || (mem_grant && !mem_rx);
  assign tx_ram_write = mb_state != MB_READ && mem_write;
  assign tx_ram_addr = mb_state == MB_READ ? mb_index : mem_addr;

  assign rx_ram_enable = rx_write || (mem_grant && mem_rx);
  assign rx_ram_write = rx_write || mem_write;
  assign rx_ram_addr = rx_write ? rx_payload[39:32] : mem_addr;
  assign rx_ram_wdata = rx_write ? rx_payload[31:0] : mem_wdata;

  d2d_sram_256x32 u_tx_mailbox (
    .clk    (clk),
    .enable (tx_ram_enable),
    .write  (tx_ram_write),
    .addr   (tx_ram_addr),
    .wdata  (mem_wdata),
    .rdata  (tx_ram_rdata)
  );

  d2d_sram_256x32 u_rx_mailbox (
    .clk    (clk),
    .enable (rx_ram_enable),
    .write  (rx_ram_write),
    .addr   (rx_ram_addr),
    .wdata  (rx_ram_wdata),
    .rdata  (rx_ram_rdata)
  );

endmodule
