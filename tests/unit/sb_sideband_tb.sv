// Two sideband units back to back

`timescale 1ps / 1ps

module sb_sideband_tb;

  import d2d_pkg::*;

  localparam int HALF = 470;
  localparam int LINE_DELAY = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(HALF) clk = !clk;

  // one end of the link, as the trainer and the registers see it
  typedef struct {
    logic        req_valid;
    logic [7:0]  req_opcode;
    logic [39:0] req_payload;
    logic        ind_done;
    logic        mb_tx_start;
    logic [7:0]  mb_tx_last;
    logic        mb_rx_full;
    logic        mem_req;
    logic        mem_write;
    logic        mem_rx;
    logic [7:0]  mem_addr;
    logic [31:0] mem_wdata;
  } drive_t;

  drive_t      drive [2];
  logic [31:0] tx_data [2];
  logic        tx_valid [2];
  logic        tx_ready [2];
  logic [31:0] rx_data [2];
  logic        rx_valid [2];
  logic        req_ready [2];
  logic        resp_valid [2];
  logic [3:0]  resp_status [2];
  logic [39:0] resp_payload [2];
  logic        ind_valid [2];
  logic [7:0]  ind_opcode [2];
  logic [39:0] ind_payload [2];
  logic        mb_tx_busy [2];
  logic        mb_tx_done [2];
  logic        mb_rx_done [2];
  logic [7:0]  mb_rx_last [2];
  logic        mem_ack [2];
  logic [31:0] mem_rdata [2];
  logic        ev_crc [2];
  logic        ev_unexp [2];
  logic        ev_resend [2];

  int unsigned failures = 0;
  int unsigned indications [2][16];
  int unsigned crc_drops [2];
  int unsigned resends [2];
  int unsigned unexpected [2];
  logic [39:0] answer_payload [2];
  int unsigned drop_next [2];
  int unsigned corrupt_next [2];
  logic        bad_expect;

  for (genvar e = 0; e < 2; e++) begin : g_end
    d2d_sideband u_sideband (
      .clk             (clk),
      .rst_n           (rst_n),
      .phy_sb_tx_data  (tx_data[e]),
      .phy_sb_tx_valid (tx_valid[e]),
      .phy_sb_tx_ready (tx_ready[e]),
      .phy_sb_rx_data  (rx_data[e]),
      .phy_sb_rx_valid (rx_valid[e]),
      .req_valid       (drive[e].req_valid),
      .req_opcode      (drive[e].req_opcode),
      .req_payload     (drive[e].req_payload),
      .req_cancel      (1'b0),
      .req_ready       (req_ready[e]),
      .resp_valid      (resp_valid[e]),
      .resp_status     (resp_status[e]),
      .resp_payload    (resp_payload[e]),
      .ind_valid       (ind_valid[e]),
      .ind_opcode      (ind_opcode[e]),
      .ind_payload     (ind_payload[e]),
      .ind_done        (drive[e].ind_done),
      .ind_status      (SB_DONE),
      .ind_waiting     (1'b0),
      .ind_param_again (),
      .seq_lost        (e == 0),
      .mb_tx_start     (drive[e].mb_tx_start),
      .mb_tx_last      (drive[e].mb_tx_last),
      .mb_tx_busy      (mb_tx_busy[e]),
      .mb_tx_done      (mb_tx_done[e]),
      .mb_rx_full      (drive[e].mb_rx_full),
      .mb_rx_done      (mb_rx_done[e]),
      .mb_rx_last      (mb_rx_last[e]),
      .mem_req         (drive[e].mem_req),
      .mem_write       (drive[e].mem_write),
      .mem_rx          (drive[e].mem_rx),
      .mem_addr        (drive[e].mem_addr),
      .mem_wdata       (drive[e].mem_wdata),
      .mem_ack         (mem_ack[e]),
      .mem_rdata       (mem_rdata[e]),
      .ev_sb_crc       (ev_crc[e]),
      .ev_sb_unexp     (ev_unexp[e]),
      .ev_sb_resend    (ev_resend[e])
    );

    // line from end e to the other end: a fixed delay, with drops and bit errors
    logic [LINE_DELAY-1:0] line_valid;
    logic [31:0]           line_data [LINE_DELAY];
    logic                  second_word;
    logic                  dropping;
    logic                  corrupting;
    int unsigned           cycle;

    always @(posedge clk) begin
      cycle <= cycle + 1;
      tx_ready[e] <= cycle % 5 != 3;
    end

    logic drop_now;
    logic corrupt_now;

    always @(posedge clk) begin
      drop_now = second_word ? dropping : drop_next[e] != 0;
      corrupt_now = second_word ? corrupting : (corrupt_next[e] != 0 && drop_next[e] == 0);
      if (!rst_n) begin
        line_valid <= '0;
        second_word <= 1'b0;
        dropping <= 1'b0;
        corrupting <= 1'b0;
      end else begin
        line_valid <= {line_valid[LINE_DELAY-2:0], 1'b0};
        for (int i = LINE_DELAY - 1; i > 0; i--) begin
          line_data[i] <= line_data[i-1];
        end
        if (tx_valid[e] && tx_ready[e]) begin
          second_word <= !second_word;
          if (!second_word) begin
            dropping <= drop_now;
            corrupting <= corrupt_now;
            if (drop_next[e] != 0) begin
              drop_next[e]--;
              $display("  line %0d: dropping a message", e);
            end else if (corrupt_next[e] != 0) begin
              corrupt_next[e]--;
              $display("  line %0d: corrupting a message", e);
            end
          end
          if (!drop_now) begin
            line_valid[0] <= 1'b1;
            line_data[0] <= tx_data[e] ^ (corrupt_now ? 32'h0000_0100 : 32'd0);
          end
        end
      end
    end

    assign rx_data[1-e] = line_data[LINE_DELAY-1];
    assign rx_valid[1-e] = line_valid[LINE_DELAY-1];

    // answer the far end's trainer requests 3 cycles after they arrive
    logic [1:0] ind_wait;

    always @(posedge clk) begin
      drive[e].ind_done <= 1'b0;
      if (!rst_n) begin
        ind_wait <= '0;
      end else if (ind_valid[e] && !drive[e].ind_done && ind_wait == 2'd2) begin
        drive[e].ind_done <= 1'b1;
        ind_wait <= '0;
        indications[e][ind_opcode[e][3:0]]++;
      end else if (ind_valid[e] && !drive[e].ind_done) begin
        ind_wait <= ind_wait + 2'd1;
      end
    end

    always @(posedge clk) begin
      if (ev_crc[e]) begin
        crc_drops[e]++;
      end
      if (ev_resend[e]) begin
        resends[e]++;
      end
      if (ev_unexp[e]) begin
        unexpected[e]++;
      end
      if (u_sideband.answer) begin
        answer_payload[e] <= u_sideband.rx_payload;
      end
      if (mb_rx_done[e]) begin
        drive[e].mb_rx_full <= 1'b1;
      end
    end
  end

  // send one trainer request from end e and wait for its answer
  task automatic request(input int e, input logic [7:0] opcode, input logic [39:0] payload,
                         output logic [3:0] status, output logic [39:0] answer, output int cycles);
    @(negedge clk);
    drive[e].req_valid = 1'b1;
    drive[e].req_opcode = opcode;
    drive[e].req_payload = payload;
    @(posedge clk);
    while (!req_ready[e]) begin
      @(posedge clk);
    end
    @(negedge clk);
    drive[e].req_valid = 1'b0;
    cycles = 0;
    while (!resp_valid[e] && cycles < 10000) begin
      @(negedge clk);
      cycles++;
    end
    status = resp_status[e];
    answer = resp_payload[e];
  endtask

  task automatic check(input string name, input logic good);
    if (good) begin
      $display("  ok: %s", name);
    end else begin
      $display("FAIL: %s", name);
      failures++;
    end
  endtask

  // one access to a mailbox from the register side
  task automatic mailbox(input int e, input logic write, input logic rx, input logic [7:0] addr,
                         input logic [31:0] data, output logic [31:0] read_data);
    @(negedge clk);
    drive[e].mem_req = 1'b1;
    drive[e].mem_write = write;
    drive[e].mem_rx = rx;
    drive[e].mem_addr = addr;
    drive[e].mem_wdata = data;
    @(negedge clk);
    while (!mem_ack[e]) begin
      @(negedge clk);
    end
    read_data = mem_rdata[e];
    drive[e].mem_req = 1'b0;
  endtask

  logic [3:0]  status;
  logic [39:0] answer;
  logic [31:0] word;
  int          cycles;
  int          crc_before;

  initial begin
    bad_expect = $test$plusargs("bad_expect");
    for (int e = 0; e < 2; e++) begin
      drive[e] = '{default: '0};
      drop_next[e] = 0;
      corrupt_next[e] = 0;
      crc_drops[e] = 0;
      resends[e] = 0;
      unexpected[e] = 0;
      for (int k = 0; k < 16; k++) begin
        indications[e][k] = 0;
      end
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    $display("sb_sideband: parameter exchange from both ends at once");
    fork
      begin
        logic [3:0] status0;
        logic [39:0] answer0;
        int cycles0;
        request(0, SB_PARAM, 40'h0, status0, answer0, cycles0);
        check("end 0 got PARAM answer with the protocol version", status0 == SB_DONE && answer0[7:0] == PROTOCOL_VERSION);
        check("end 0 got PARAM answer without SEQ_LOST", !answer0[PARAM_SEQ_LOST]);
      end
      begin
        logic [3:0] status1;
        logic [39:0] answer1;
        int cycles1;
        request(1, SB_PARAM, 40'h0, status1, answer1, cycles1);
        check("end 1 got PARAM answer with the protocol version", status1 == SB_DONE && answer1[7:0] == PROTOCOL_VERSION);
        check("end 1 got PARAM answer with SEQ_LOST", answer1[PARAM_SEQ_LOST]);
      end
    join
    check("each end carried out one PARAM", indications[0][SB_PARAM] == 1 && indications[1][SB_PARAM] == 1);

    $display("sb_sideband: request dropped on the line, then resent");
    drop_next[0] = 1;
    request(0, SB_TRAIN, 40'h0, status, answer, cycles);
    check("TRAIN answered DONE after a resend", status == SB_DONE && resends[0] == 1);
    check("answer came after the resend time", cycles > SB_RESEND_CYCLES);
    check("far end carried TRAIN out once", indications[1][SB_TRAIN] == (bad_expect ? 2 : 1));

    $display("sb_sideband: answer dropped, the resend is a repeat");
    drop_next[1] = 1;
    request(0, SB_MAP_REQ, 40'h80_0012_3400, status, answer, cycles);
    check("MAP_REQ answered DONE after a resend", status == SB_DONE && resends[0] == 2);
    check("answer echoes the payload", answer_payload[0] == 40'h80_0012_3400);
    check("far end carried MAP_REQ out once", indications[1][SB_MAP_REQ] == 1);

    $display("sb_sideband: request with a bit error");
    corrupt_next[0] = 1;
    crc_before = crc_drops[1];
    request(0, SB_RX_READY, 40'h0, status, answer, cycles);
    check("bad CRC-8 counted at the far end", crc_drops[1] == crc_before + 1);
    check("RX_READY answered after a resend", status == SB_DONE && resends[0] == 3);
    check("far end carried RX_READY out once", indications[1][SB_RX_READY] == 1);

    $display("sb_sideband: COMMIT_DONE goes to the trainer");
    request(0, SB_COMMIT_DONE, 40'h00_0000_1234, status, answer, cycles);
    check("COMMIT_DONE answered DONE with its W", status == SB_DONE && answer[15:0] == 16'h1234);
    check("far end carried COMMIT_DONE out once", indications[1][SB_COMMIT_DONE] == 1);

    $display("sb_sideband: mailbox of four words");
    for (int i = 0; i < 4; i++) begin
      mailbox(0, 1'b1, 1'b0, 8'(i), 32'hC0DE_0000 + 32'(i), word);
    end
    @(negedge clk);
    drive[0].mb_tx_last = 8'd3;
    drive[0].mb_tx_start = 1'b1;
    @(negedge clk);
    drive[0].mb_tx_start = 1'b0;
    wait (mb_tx_done[0] === 1'b1);
    check("far mailbox full with last word 3", drive[1].mb_rx_full && mb_rx_last[1] == 8'd3);
    for (int i = 0; i < 4; i++) begin
      mailbox(1, 1'b0, 1'b1, 8'(i), '0, word);
      check($sformatf("RX mailbox word %0d", i), word == 32'hC0DE_0000 + 32'(i));
    end

    $display("sb_sideband: second mailbox while the far one is full");
    mailbox(0, 1'b1, 1'b0, 8'd0, 32'hBEEF_0001, word);
    @(negedge clk);
    drive[0].mb_tx_last = 8'd0;
    drive[0].mb_tx_start = 1'b1;
    @(negedge clk);
    drive[0].mb_tx_start = 1'b0;
    repeat (3000) @(posedge clk);
    check("sender still busy while the far mailbox is full", mb_tx_busy[0]);
    mailbox(1, 1'b0, 1'b1, 8'd0, '0, word);
    check("full mailbox kept its word", word == 32'hC0DE_0000);
    @(negedge clk);
    drive[1].mb_rx_full = 1'b0;
    wait (mb_tx_done[0] === 1'b1);
    mailbox(1, 1'b0, 1'b1, 8'd0, '0, word);
    check("released mailbox took the new word", word == 32'hBEEF_0001);
    check("no message taken as unexpected", unexpected[0] == 0 && unexpected[1] == 0);

    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("FAIL: timeout");
    $finish;
  end

endmodule
