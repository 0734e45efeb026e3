// Link training, repair and map commit

module d2d_train
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // link control
  output logic         train_mode,
  output logic         tx_go,
  output logic         align_arm,
  output logic         rx_rd_go,
  output logic [3:0]   rx_gap,
  output logic         link_up,
  output logic [15:0]  tx_flit_w,
  output logic         rx_flit_on,
  output logic         rx_flit_armed,
  output logic [15:0]  rx_flit_w,
  output logic         tx_hold,
  input  logic         retrain_req,
  input  logic         fab_err,
  input  logic [3:0]   mark_first,
  input  logic [3:0]   mark_last,
  input  logic [3:0]   lane_err,
  input  logic [15:0]  gap_dist,
  input  logic         tx_slot_word,
  input  logic [15:0]  tx_lwc,
  input  logic [15:0]  rx_lwc,
  input  logic         rx_word,

  // registers
  input  logic         link_en,
  input  logic         sw_retrain,
  input  logic         sw_commit,
  input  logic [7:0]   err_thresh,
  input  logic [111:0] rx_maps,
  input  logic [111:0] tx_maps,
  input  logic [7:0]   tx_seq,
  output logic [3:0]   train_state,
  output logic         train_fail,
  output logic [3:0]   fail_code,
  output logic         commit_busy,
  output logic         ev_train_fail,
  output logic         ev_commit_done,
  output logic         ev_commit_abort,
  output logic         ev_lane_err,
  output logic         seq_lost,
  output logic         seq_clear,
  output logic         map_wr,
  output logic         map_tx,
  output logic [1:0]   map_mod,
  output logic         map_half,
  output logic [13:0]  map_value,

  // partition registers
  output logic         pt_valid,
  output logic         pt_write,
  output logic [3:0]   pt_mods,
  output logic [7:0]   pt_addr,
  output logic [15:0]  pt_wdata,
  input  logic         pt_ready,
  input  logic         pt_rvalid,
  input  logic [63:0]  pt_rdata,

  // sideband requests
  output logic         sb_req_valid,
  output logic [7:0]   sb_req_opcode,
  output logic [39:0]  sb_req_payload,
  output logic         sb_req_cancel,
  input  logic         sb_req_ready,
  input  logic         sb_resp_valid,
  input  logic [3:0]   sb_resp_status,
  input  logic [39:0]  sb_resp_payload,

  // far die requests
  input  logic         sb_ind_valid,
  input  logic [7:0]   sb_ind_opcode,
  input  logic [39:0]  sb_ind_payload,
  output logic         sb_ind_done,
  output logic [3:0]   sb_ind_status,
  output logic         sb_ind_waiting,
  input  logic         sb_param_again
);

  // partition register addresses
  localparam logic [7:0] P_RX_LANE_ON = 8'h00;
  localparam logic [7:0] P_RX_SPARES = 8'h02;
  localparam logic [7:0] P_TX_SPARES = 8'h0A;
  localparam logic [7:0] P_PEND = 8'h14;
  localparam logic [7:0] P_RX_SWITCH_W = 8'h18;
  localparam logic [7:0] P_TX_SWITCH_W = 8'h19;
  localparam logic [7:0] P_SWITCH_CTRL = 8'h1A;
  localparam logic [7:0] P_TX_SEQ = 8'h1B;
  localparam logic [7:0] P_RX_LOCK = 8'h20;
  localparam logic [7:0] P_RX_FIFO_ERR = 8'h28;
  localparam logic [7:0] P_RX_MARK_MISS = 8'h30;
  localparam logic [7:0] P_RX_ERR_CNT = 8'h40;

  localparam logic [39:0] OWN_PARAM = {28'd0, 4'(DESKEW_DEPTH), PROTOCOL_VERSION};
  localparam logic [39:0] SEQ_LOST_BIT = 40'd1 << PARAM_SEQ_LOST;
  localparam logic [10:0] SETTLE_LAST = 11'(SETTLE_CYCLES - 1);
  localparam logic [10:0] MARKER_LAST = 11'd1023;
  localparam logic [10:0] LOCK_LAST = 11'(LOCK_CYCLES - 1);
  localparam logic [10:0] SPARE_LAST = 11'(SPARE_LOCK_CYCLES - 1);
  localparam logic [10:0] ARM_GAP = 11'd135;
  localparam logic [10:0] DESKEW_LAST = 11'(DESKEW_DEPTH - 1);
  localparam logic [10:0] GO_LAST = 11'(READ_GO_DELAY - 1);
  localparam logic [10:0] GAP_SAMPLE = 11'd32;
  localparam logic [10:0] LANES_BACK = 11'd40;
  localparam int CHECK_READS = 15 + PHYS_LANES;
  localparam logic [1:0] LAST_ATTEMPT = 2'd3;
  localparam logic [1:0] LAST_ALIGNMENT = 2'd3;
  localparam int HALF_LANES = DATA_LANES / 2;
  localparam int LANE_REGS = 5;
  localparam logic [6:0] LANE_WRITES_LAST = 7'(MODULES * LANE_REGS - 1);
  localparam logic [PHYS_LANES-1:0] LANE_ON_RESET = {{(PHYS_LANES - 36){1'b1}}, 4'b0000, 32'hFFFF_FFFF};

  typedef enum logic [5:0] {
    S_IDLE,
    S_PARAM_SEND,
    S_PARAM_WAIT,
    S_ENABLE,
    S_TRAIN_SEND,
    S_TRAIN_WAIT,
    S_SETTLE,
    S_ARM1_WAIT,
    S_ARM_GAP,
    S_ARM2_WAIT,
    S_MEASURE,
    S_GO_WAIT,
    S_LOCK_WAIT,
    S_CHECK_READ,
    S_CHECK_WAIT,
    S_BAD_OFF,
    S_MAP_SCAN,
    S_LANE_WRITE,
    S_SPARE_SEND,
    S_SPARE_WAIT,
    S_LANE_SETTLE,
    S_LANE_READ,
    S_LANE_CHECK,
    S_MAP_SEND,
    S_MAP_WAIT,
    S_ARM_WRITE,
    S_SWITCH_WAIT,
    S_DONE_SEND,
    S_DONE_WAIT,
    S_RX_LANES,
    S_READY_SEND,
    S_READY_WAIT,
    S_TX_SPARES,
    S_SEQ_WRITE,
    S_START_SEND,
    S_START_WAIT,
    S_FLIT_WAIT,
    S_UP,
    S_FAIL
  } state_t;

  typedef enum logic [1:0] {
    R_IDLE,
    R_WRITE,
    R_HOLD
  } serve_t;

  // find the positions of a half that a logical lane uses, as the remap shifts
  function automatic logic [HALF_POSITIONS-1:0] half_lanes(input logic [13:0] map);
    logic [6:0] b0;
    logic [6:0] b1;
    logic [HALF_POSITIONS-1:0] used;
    b0 = map[6:0];
    b1 = map[13:7];
    for (int q = 0; q < HALF_POSITIONS; q++) begin
      used[q] = (q < HALF_LANES && 7'(q) < b0)
                || (q >= 1 && q <= HALF_LANES && 7'(q - 1) >= b0 && 7'(q) < b1)
                || (q >= 2 && 7'(q - 2) >= b0 && 7'(q) > b1);
    end
    return used;
  endfunction

  // gather the used lanes of a partition, half 1 from lane 67 down
  function automatic logic [PHYS_LANES-1:0] module_lanes(input logic [27:0] maps);
    logic [HALF_POSITIONS-1:0] half0;
    logic [HALF_POSITIONS-1:0] half1;
    logic [PHYS_LANES-1:0] lanes;
    half0 = half_lanes(maps[13:0]);
    half1 = half_lanes(maps[27:14]);
    for (int q = 0; q < HALF_POSITIONS; q++) begin
      lanes[q] = half0[q];
      lanes[PHYS_LANES - 1 - q] = half1[q];
    end
    return lanes;
  endfunction

  // pick lane enable register k out of a lane mask, zero past the last lane
  // Every code of k selects defined bits, so no read leaves the lane vector.
  function automatic logic [15:0] lane_word(input logic [PHYS_LANES-1:0] lanes, input logic [2:0] k);
    logic [16*8-1:0] padded;
    padded = (16*8)'(lanes);
    return padded[16*k +: 16];
  endfunction

  // judge whether W is less than the margin ahead
  function automatic logic late(input logic [15:0] word, input logic [15:0] count);
    logic [15:0] ahead;
    ahead = word - count;
    return ahead < COMMIT_MARGIN || ahead[15];
  endfunction

  state_t      state;
  state_t      last_state;
  serve_t      serve;
  logic [10:0] timer;
  logic [15:0] watchdog;
  logic [6:0]  index;
  logic        acked;
  logic        repair;
  logic [1:0]  attempt;
  logic        link_en_q;
  logic        start;
  logic        restart;
  logic        far_restart;
  logic        give_up;
  logic        deadline;
  logic        attempt_end;
  logic        far_param;
  logic        far_started;
  logic        far_waiting;
  logic        far_train;
  logic        far_ready;
  logic        far_lost;
  logic        far_request;
  logic        expect_train;
  logic        expect_ready;
  logic        expect_start;
  logic        realign;
  logic        capped;
  logic [3:0][PHYS_LANES-1:0] aligned_on;
  logic [3:0][PHYS_LANES-1:0] kept;
  logic [3:0][PHYS_LANES-1:0] placing;
  logic [3:0][PHYS_LANES-1:0] spared;
  logic [1:0]  alignments;
  logic        align_again;
  logic        lanes_back;
  logic        aborting;
  logic        param_done;
  logic [3:0]  got_last;
  logic [3:0]  gap_mask;
  logic [3:0]  gap_least;
  logic [3:0][PHYS_LANES-1:0] bad;
  logic [3:0][PHYS_LANES-1:0] schedule_fault;
  logic [1:0]  bad_count;
  logic [6:0]  bad0;
  logic [6:0]  bad1;
  logic        scan_bit;
  logic [1:0]  scan_count;
  logic [6:0]  scan_b0;
  logic [6:0]  scan_b1;
  logic [6:0]  scan_phys;
  logic [15:0] commit_w;
  logic [3:0][PHYS_LANES-1:0] rx_on;
  logic [3:0][3:0] tx_spares;
  logic [3:0]  unlocked;
  logic [3:0][PHYS_LANES-1:0] rx_map_lanes;
  logic [3:0][PHYS_LANES-1:0] rx_used_lanes;
  logic [3:0][PHYS_LANES-1:0] rx_added_lanes;
  logic [3:0][3:0] tx_map_spares;
  logic [1:0]  lane_mod;
  logic [2:0]  lane_reg;
  logic [127:0] scan_row;
  logic        rx_armed;
  logic        tx_armed;
  logic [15:0] rx_arm_w;
  logic [15:0] tx_arm_w;
  logic [1:0]  index_mod;
  logic        index_half;
  logic [13:0] index_rx_map;
  logic [7:0][13:0] tx_pending;
  logic        tx_switched;
  logic [15:0] hold_w;
  logic [13:0] hold_timer;
  logic        hold_expired;
  logic        done_match;
  logic        scan_write;
  logic        serve_write;
  logic        publish_write;
  logic        publishing;
  logic [2:0]  publish_index;

  // main sequence requests
  logic        main_valid;
  logic        main_write;
  logic [3:0]  main_mods;
  logic [7:0]  main_addr;
  logic [15:0] main_wdata;
  logic        main_go;

  // far die requests
  logic        serve_valid;
  logic [3:0]  serve_mods;
  logic [7:0]  serve_addr;
  logic [15:0] serve_wdata;
  logic [1:0]  serve_step;
  logic [1:0]  serve_last;
  logic        serve_go;
  logic        ind_dir;
  logic [1:0]  ind_mod;
  logic        ind_half;
  logic [13:0] ind_map;
  logic [15:0] ind_w;
  logic [3:0]  ind_spares;
  logic        ind_refuse;

  assign index_mod = index[2:1];
  assign index_half = index[0];
  assign index_rx_map = rx_maps[28*index_mod + 14*index_half +: 14];
  assign lane_mod = index[1:0];
  assign lane_reg = index[4:2];

  // decide restarts
  assign far_restart = serve == R_IDLE && sb_ind_valid && sb_ind_opcode == SB_PARAM
                       && state != S_IDLE && state != S_PARAM_SEND && state != S_PARAM_WAIT && state != S_FAIL;
  assign restart = sw_retrain || retrain_req || fab_err || far_restart || give_up || hold_expired
                   || watchdog == 16'hFFFF;
  assign start = link_en && (state == S_IDLE
                             || (state == S_FAIL && (sw_retrain || !link_en_q))
                             || (state != S_FAIL && (restart || !link_en_q)));

  // run the training sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      timer <= '0;
      index <= '0;
      acked <= 1'b0;
      repair <= 1'b0;
      attempt <= '0;
      link_en_q <= 1'b0;
      train_mode <= 1'b0;
      tx_go <= 1'b0;
      align_arm <= 1'b0;
      rx_rd_go <= 1'b0;
      link_up <= 1'b0;
      train_fail <= 1'b0;
      fail_code <= '0;
      ev_train_fail <= 1'b0;
      ev_commit_done <= 1'b0;
      ev_commit_abort <= 1'b0;
      sb_req_cancel <= 1'b0;
      give_up <= 1'b0;
      realign <= 1'b0;
      alignments <= '0;
      aborting <= 1'b0;
    end else begin
      link_en_q <= link_en;
      give_up <= 1'b0;
      tx_go <= 1'b0;
      align_arm <= 1'b0;
      rx_rd_go <= 1'b0;
      ev_train_fail <= 1'b0;
      ev_commit_done <= 1'b0;
      ev_commit_abort <= sw_commit && state != S_UP;
      sb_req_cancel <= 1'b0;
      if (!link_en) begin
        state <= S_IDLE;
        train_mode <= 1'b0;
        link_up <= 1'b0;
        sb_req_cancel <= 1'b1;
        ev_commit_abort <= repair;
        repair <= 1'b0;
        realign <= 1'b0;
        alignments <= '0;
        aborting <= 1'b0;
      end else if (start) begin
        state <= S_PARAM_SEND;
        train_mode <= 1'b0;
        link_up <= 1'b0;
        train_fail <= 1'b0;
        sb_req_cancel <= 1'b1;
        ev_commit_abort <= repair;
        repair <= 1'b0;
        realign <= 1'b0;
        alignments <= '0;
        aborting <= 1'b0;
        acked <= 1'b0;
      end else begin
        case (state)
          // exchange parameters
          S_PARAM_SEND: begin
            if (sb_req_ready) begin
              state <= S_PARAM_WAIT;
            end
          end
          S_PARAM_WAIT: begin
            if (sb_resp_valid && sb_resp_payload[7:0] != PROTOCOL_VERSION) begin
              state <= S_FAIL;
              train_fail <= 1'b1;
              fail_code <= 4'd1;
              ev_train_fail <= 1'b1;
            end else if (param_done) begin
              state <= S_ENABLE;
              index <= '0;
              acked <= 1'b0;
            end else if (sb_resp_valid) begin
              acked <= 1'b1;
            end
          end

          // enable every lane, disarm the switches and start the pattern
          S_ENABLE: begin
            if (main_go && index == 7'd6) begin
              state <= S_TRAIN_SEND;
              train_mode <= 1'b1;
              tx_go <= 1'b1;
            end else if (main_go) begin
              index <= index + 7'd1;
            end
          end
          S_TRAIN_SEND: begin
            if (sb_req_ready) begin
              state <= S_TRAIN_WAIT;
            end
          end
          S_TRAIN_WAIT: begin
            if ((acked || sb_resp_valid) && far_train) begin
              state <= S_SETTLE;
              timer <= '0;
              acked <= 1'b0;
            end else if (sb_resp_valid) begin
              acked <= 1'b1;
            end
          end

          // align on the markers
          S_SETTLE: begin
            if (timer == SETTLE_LAST) begin
              state <= S_ARM1_WAIT;
              align_arm <= 1'b1;
              timer <= '0;
            end else begin
              timer <= timer + 11'd1;
            end
          end
          S_ARM1_WAIT: begin
            if (|mark_first) begin
              state <= S_ARM_GAP;
              timer <= '0;
            end else if (timer == MARKER_LAST) begin
              state <= S_FAIL;
              train_fail <= 1'b1;
              fail_code <= 4'd2;
              ev_train_fail <= 1'b1;
            end else begin
              timer <= timer + 11'd1;
            end
          end
          S_ARM_GAP: begin
            if (timer == ARM_GAP) begin
              state <= S_ARM2_WAIT;
              align_arm <= 1'b1;
              timer <= '0;
            end else begin
              timer <= timer + 11'd1;
            end
          end
          S_ARM2_WAIT: begin
            if (|mark_first && mark_last == 4'hF) begin
              state <= S_GO_WAIT;
              timer <= 11'd1;
            end else if (|mark_first) begin
              state <= S_MEASURE;
              timer <= 11'd1;
            end else if (timer == MARKER_LAST) begin
              state <= S_FAIL;
              train_fail <= 1'b1;
              fail_code <= 4'd2;
              ev_train_fail <= 1'b1;
            end else begin
              timer <= timer + 11'd1;
            end
          end
          S_MEASURE: begin
            if ((got_last | mark_last) == 4'hF || timer == DESKEW_LAST) begin
              state <= S_GO_WAIT;
              timer <= 11'd1;
            end else begin
              timer <= timer + 11'd1;
            end
          end
          S_GO_WAIT: begin
            if (timer == GO_LAST) begin
              state <= S_LOCK_WAIT;
              rx_rd_go <= 1'b1;
              timer <= '0;
            end else begin
              timer <= timer + 11'd1;
            end
            if (lanes_back && main_go) begin
              index <= index + 7'd1;
            end
          end

          // let the checkers lock, then read the lane registers
          S_LOCK_WAIT: begin
            if (timer == LOCK_LAST) begin
              state <= S_CHECK_READ;
              index <= '0;
            end else begin
              timer <= timer + 11'd1;
            end
          end
          S_CHECK_READ: begin
            if (main_go) begin
              state <= S_CHECK_WAIT;
            end
          end
          S_CHECK_WAIT: begin
            if (pt_rvalid && index == 7'(CHECK_READS - 1)) begin
              state <= S_MAP_SCAN;
              index <= '0;
              timer <= '0;
            end else if (pt_rvalid) begin
              state <= S_CHECK_READ;
              index <= index + 7'd1;
            end
          end

          // Turn the bad lanes off and align once more, so that no bad lane
          // places the read schedule. Lanes that the schedule alone may have
          // failed stay on. The others come back on after the decision, and
          // every lane is judged again on the new schedule.
          S_BAD_OFF: begin
            if (main_go && index == LANE_WRITES_LAST) begin
              state <= S_ARM1_WAIT;
              align_arm <= 1'b1;
              timer <= '0;
              index <= '0;
            end else if (main_go) begin
              index <= index + 7'd1;
            end
          end

          // Compute the map of each half, index counting halves and timer
          // positions. The scan holds while a far die request is served,
          // because both write maps into the registers through one port.
          S_MAP_SCAN: begin
            if (!serve_valid && timer == 11'd33) begin
              timer <= '0;
              index <= index + 7'd1;
              if (index == 7'd7 && align_again) begin
                state <= S_BAD_OFF;
                index <= '0;
                realign <= 1'b1;
                alignments <= alignments + 2'd1;
              end else if (scan_count == 2'd3 && !align_again) begin
                state <= S_FAIL;
                train_fail <= 1'b1;
                fail_code <= 4'd3;
                ev_train_fail <= 1'b1;
              end else if (index == 7'd7) begin
                state <= S_MAP_SEND;
                index <= '0;
                attempt <= '0;
              end
            end else if (!serve_valid) begin
              timer <= timer + 11'd1;
            end
          end

          // Bring up the lanes that a repair under traffic adds. The far
          // die's TX spares go on first, so that the RX lanes find the pattern.
          S_SPARE_SEND: begin
            if (sb_req_ready) begin
              state <= S_SPARE_WAIT;
            end
          end
          S_SPARE_WAIT: begin
            if (sb_resp_valid && index == 7'd3) begin
              state <= S_LANE_WRITE;
              index <= '0;
            end else if (sb_resp_valid) begin
              state <= S_SPARE_SEND;
              index <= index + 7'd1;
            end
          end
          S_LANE_WRITE: begin
            if (main_go && index == LANE_WRITES_LAST) begin
              state <= S_LANE_SETTLE;
              timer <= '0;
            end else if (main_go) begin
              index <= index + 7'd1;
            end
          end
          S_LANE_SETTLE: begin
            if (timer == SPARE_LAST) begin
              state <= S_LANE_READ;
              index <= '0;
            end else begin
              timer <= timer + 11'd1;
            end
          end
          S_LANE_READ: begin
            if (main_go) begin
              state <= S_LANE_CHECK;
            end
          end
          S_LANE_CHECK: begin
            if (pt_rvalid && |unlocked) begin
              state <= S_RX_LANES;
              index <= '0;
              aborting <= 1'b1;
            end else if (pt_rvalid && index == 7'(LANE_REGS - 1)) begin
              state <= S_MAP_SEND;
              index <= '0;
              attempt <= '0;
            end else if (pt_rvalid) begin
              state <= S_LANE_READ;
              index <= index + 7'd1;
            end
          end

          // send one MAP_REQ per half, all with one W
          S_MAP_SEND, S_MAP_WAIT: begin
            if (attempt_end) begin
              sb_req_cancel <= deadline;
              if (attempt == LAST_ATTEMPT) begin
                give_up <= 1'b1;
              end else begin
                state <= S_MAP_SEND;
                index <= '0;
                attempt <= attempt + 2'd1;
              end
            end else if (state == S_MAP_SEND && sb_req_ready) begin
              state <= S_MAP_WAIT;
            end else if (state == S_MAP_WAIT && sb_resp_valid && index == 7'd7) begin
              state <= S_ARM_WRITE;
              index <= '0;
            end else if (state == S_MAP_WAIT && sb_resp_valid) begin
              state <= S_MAP_SEND;
              index <= index + 7'd1;
            end
          end

          // arm this die's RX switch at W and wait for it
          S_ARM_WRITE: begin
            if (main_go && index == 7'd9) begin
              state <= S_SWITCH_WAIT;
            end else if (main_go) begin
              index <= index + 7'd1;
            end
          end
          S_SWITCH_WAIT: begin
            if (!rx_armed) begin
              state <= S_DONE_SEND;
            end
          end

          // confirm the switch, so that the far die's transmitter resumes
          S_DONE_SEND: begin
            if (sb_req_ready) begin
              state <= S_DONE_WAIT;
            end
          end
          S_DONE_WAIT: begin
            if (sb_resp_valid) begin
              state <= S_RX_LANES;
              index <= '0;
            end
          end

          // turn off the lanes that the active maps leave unused
          S_RX_LANES: begin
            if (main_go && index == LANE_WRITES_LAST && repair) begin
              state <= S_UP;
              repair <= 1'b0;
              aborting <= 1'b0;
              ev_commit_done <= !aborting;
              ev_commit_abort <= aborting || sw_commit;
            end else if (main_go && index == LANE_WRITES_LAST) begin
              state <= S_READY_SEND;
            end else if (main_go) begin
              index <= index + 7'd1;
            end
          end

          // meet the far die
          S_READY_SEND: begin
            if (sb_req_ready) begin
              state <= S_READY_WAIT;
            end
          end
          S_READY_WAIT: begin
            if ((acked || sb_resp_valid) && far_ready) begin
              state <= S_TX_SPARES;
              index <= '0;
              acked <= 1'b0;
            end else if (sb_resp_valid) begin
              acked <= 1'b1;
            end
          end
          S_TX_SPARES: begin
            if (main_go && index == 7'd3) begin
              state <= S_SEQ_WRITE;
            end else if (main_go) begin
              index <= index + 7'd1;
            end
          end
          S_SEQ_WRITE: begin
            if (main_go) begin
              state <= S_START_SEND;
            end
          end

          // agree the first flit word
          S_START_SEND: begin
            if (sb_req_ready) begin
              state <= S_START_WAIT;
            end
          end
          S_START_WAIT: begin
            if (sb_resp_valid && late(tx_flit_w, tx_lwc)) begin
              give_up <= 1'b1;
            end else if (sb_resp_valid) begin
              state <= S_FLIT_WAIT;
            end
          end
          S_FLIT_WAIT: begin
            if (tx_slot_word && tx_lwc == tx_flit_w) begin
              state <= S_UP;
              train_mode <= 1'b0;
              link_up <= 1'b1;
            end
          end

          // carry traffic, repair on request
          S_UP: begin
            if (sw_commit) begin
              state <= S_SPARE_SEND;
              repair <= 1'b1;
              index <= '0;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // restart the watchdog on every change of state
  always_ff @(posedge clk) begin
    last_state <= state;
    if (!rst_n || state != last_state || state == S_IDLE || state == S_UP || state == S_FAIL) begin
      watchdog <= '0;
    end else begin
      watchdog <= watchdog + 16'd1;
    end
  end

  // End an attempt on a refused or late answer, or when W comes within
  // the margin with answers missing. The far die arms each half before it
  // answers, so waiting on past that point could let it switch alone.
  // The next attempt's first MAP_REQ moves every armed half to the new W.
  assign deadline = (state == S_MAP_SEND || (state == S_MAP_WAIT && !sb_resp_valid)) && late(commit_w, rx_lwc);
  assign attempt_end = deadline || (state == S_MAP_WAIT && sb_resp_valid
                                    && (sb_resp_status != SB_DONE || late(commit_w, rx_lwc)));

  // pick the word W of a commit, and of the first flit
  always_ff @(posedge clk) begin
    if ((state == S_MAP_SCAN && timer == 11'd33 && index == 7'd7) || (state == S_LANE_CHECK && pt_rvalid)
        || attempt_end) begin
      commit_w <= rx_lwc + COMMIT_LEAD;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_flit_w <= '0;
    end else if (state == S_SEQ_WRITE) begin
      tx_flit_w <= tx_lwc + COMMIT_LEAD;
    end
  end

  // Align again after the first check that finds a bad lane, and after any
  // decision that the cap took, because a lane without a marker can place
  // the cap and fail good lanes under it. After a later check, align again
  // too when it finds bad a lane that was on in a partition whose mark_last
  // came in the decision cycle, since that lane may have placed the
  // decision, unless no lane passed. Four alignments at most.
  always_comb begin
    for (int m = 0; m < MODULES; m++) begin
      placing[m] = aligned_on[m] & {PHYS_LANES{gap_mask[m]}};
    end
  end

  assign align_again = (!realign && |bad)
                       || (alignments != LAST_ALIGNMENT && (capped || (|(bad & placing) && !(&bad))));

  // note the lanes that were on for the decision
  always_ff @(posedge clk) begin
    if (state == S_ARM2_WAIT || state == S_MEASURE) begin
      aligned_on <= rx_on;
    end
  end

  // note a decision that the cap placed
  always_ff @(posedge clk) begin
    if (state == S_ARM2_WAIT) begin
      capped <= 1'b0;
    end else if (state == S_MEASURE && (got_last | mark_last) != 4'hF && timer == DESKEW_LAST) begin
      capped <= 1'b1;
    end
  end

  // collect the markers
  always_ff @(posedge clk) begin
    if (state == S_ARM2_WAIT) begin
      got_last <= mark_last;
    end else if (state == S_MEASURE) begin
      got_last <= got_last | mark_last;
    end
  end

  // Enable every lane again once the second decision and its gap phase are
  // taken, well before rx_rd_go restarts the lanes on the new schedule.
  assign lanes_back = realign && state == S_GO_WAIT && timer >= LANES_BACK && index < 7'(LANE_REGS);

  // note the partitions whose mark_last came in the decision cycle
  always_ff @(posedge clk) begin
    if (state == S_ARM2_WAIT || state == S_MEASURE) begin
      gap_mask <= mark_last;
    end
  end

  // Take the gap phase from those partitions, well after their gap
  // distances have settled (24 cycles after mark_last at the latest).
  always_comb begin
    gap_least = 4'd15;
    for (int m = 0; m < MODULES; m++) begin
      if (gap_mask[m] && gap_dist[4*m +: 4] < gap_least) begin
        gap_least = gap_dist[4*m +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_gap <= 4'd15;
    end else if (state == S_GO_WAIT && timer == GAP_SAMPLE) begin
      rx_gap <= gap_least;
    end
  end

  // mark the bad lanes from the lock, FIFO error and error count registers
  always_ff @(posedge clk) begin
    if (state == S_LOCK_WAIT) begin
      bad <= '0;
    end else if (state == S_CHECK_WAIT && pt_rvalid) begin
      for (int m = 0; m < MODULES; m++) begin
        for (int p = 0; p < PHYS_LANES; p++) begin
          if (index == 7'(p / 16) && !pt_rdata[16*m + p % 16]) begin
            bad[m][p] <= 1'b1;
          end
          if (index == 7'(5 + p / 16) && pt_rdata[16*m + p % 16]) begin
            bad[m][p] <= 1'b1;
          end
          if (index == 7'(10 + p) && pt_rdata[16*m +: 8] > err_thresh) begin
            bad[m][p] <= 1'b1;
          end
        end
      end
    end
  end

  // A FIFO error on a lane whose aligning read found its marker can come
  // from a read schedule that another bad lane placed, so such a lane stays
  // on for the next alignment, where it may place the decision itself.
  always_ff @(posedge clk) begin
    if (state == S_LOCK_WAIT) begin
      schedule_fault <= '0;
    end else if (state == S_CHECK_WAIT && pt_rvalid) begin
      for (int m = 0; m < MODULES; m++) begin
        for (int p = 0; p < PHYS_LANES; p++) begin
          if (index == 7'(5 + p / 16) && pt_rdata[16*m + p % 16]) begin
            schedule_fault[m][p] <= 1'b1;
          end
          if (index == 7'(10 + PHYS_LANES + p / 16) && pt_rdata[16*m + p % 16]) begin
            schedule_fault[m][p] <= 1'b0;
          end
        end
      end
    end
  end

  // A lane that the schedule-fault rule kept on and that fails again is
  // turned off for the next alignment, unless the cap took the decision it
  // failed under. It then cannot place that decision twice, and it is still
  // judged on the new schedule at the check.
  assign spared = schedule_fault & ~(kept & {(MODULES*PHYS_LANES){!capped}});

  always_ff @(posedge clk) begin
    if (state == S_ENABLE) begin
      kept <= '0;
    end else if (state == S_BAD_OFF && main_go && index == LANE_WRITES_LAST) begin
      kept <= bad & spared;
    end
  end

  // scan the positions of a half in order
  assign scan_phys = index_half ? 7'd67 - 7'(timer) : 7'(timer);
  assign scan_row = {60'd0, bad[index_mod]};
  assign scan_bit = scan_row[scan_phys];
  assign scan_count = scan_bit && bad_count != 2'd3 ? bad_count + 2'd1 : bad_count;
  assign scan_b0 = scan_bit && bad_count == 2'd0 ? 7'(timer) : bad0;
  assign scan_b1 = scan_bit && bad_count == 2'd1 ? 7'(timer) : bad1;

  always_ff @(posedge clk) begin
    if (state != S_MAP_SCAN || (timer == 11'd33 && !serve_valid)) begin
      bad_count <= '0;
      bad0 <= NO_LANE;
      bad1 <= NO_LANE;
    end else if (!serve_valid) begin
      bad_count <= scan_count;
      bad0 <= scan_b0;
      bad1 <= scan_b1;
    end
  end

  // Mirror the pending TX maps of the partitions, which only the far
  // die's MAP_REQs write, so that TX_MAP can show them once they switch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_pending <= {8{MAP_IDENTITY}};
    end else if (serve_go && serve_step == 2'd0 && sb_ind_opcode == SB_MAP_REQ && ind_dir) begin
      tx_pending[2*ind_mod + 3'(ind_half)] <= ind_map;
    end
  end

  assign tx_switched = tx_armed && tx_slot_word && tx_lwc == tx_arm_w;

  // copy the switched TX maps to the registers, one half a cycle
  assign scan_write = state == S_MAP_SCAN && !serve_valid && timer == 11'd33;
  assign serve_write = serve_go && serve_step == 2'd2 && sb_ind_opcode == SB_MAP_REQ && !ind_dir;
  assign publish_write = publishing && !scan_write && !serve_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      publishing <= 1'b0;
      publish_index <= '0;
    end else if (tx_switched) begin
      publishing <= 1'b1;
      publish_index <= '0;
    end else if (publish_write) begin
      publishing <= publish_index != 3'd7;
      publish_index <= publish_index + 3'd1;
    end
  end

  // write own RX maps, RX maps that the far die sends and switched TX maps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_wr <= 1'b0;
    end else begin
      map_wr <= scan_write || serve_write || publish_write;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_write) begin
      map_tx <= 1'b0;
      map_mod <= index_mod;
      map_half <= index_half;
      map_value <= {scan_b1, scan_b0};
    end else if (serve_write) begin
      map_tx <= 1'b0;
      map_mod <= ind_mod;
      map_half <= ind_half;
      map_value <= ind_map;
    end else begin
      map_tx <= 1'b1;
      map_mod <= publish_index[2:1];
      map_half <= publish_index[0];
      map_value <= tx_pending[publish_index];
    end
  end

  // Register the lanes that each map uses, to keep the map decode off the
  // partition bus path. The maps settle long before they are used.
  always_ff @(posedge clk) begin
    for (int m = 0; m < MODULES; m++) begin
      rx_map_lanes[m] <= module_lanes(rx_maps[28*m +: 28]);
      tx_map_spares[m] <= 4'(module_lanes(tx_maps[28*m +: 28]) >> 32);
    end
  end

  // track the lanes that the active RX maps use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_used_lanes <= '0;
    end else if (rx_armed && rx_word && rx_lwc == rx_arm_w) begin
      rx_used_lanes <= rx_map_lanes;
    end
  end

  // A lane that the active map already uses carries flits, so it never
  // shows lock under traffic. Bring up and check only the lanes that the
  // new maps add, and leave the others as they are.
  assign rx_added_lanes = rx_map_lanes & ~rx_used_lanes;

  // check that the added lanes of one lock register have locked
  always_comb begin
    for (int m = 0; m < MODULES; m++) begin
      unlocked[m] = |(lane_word(rx_added_lanes[m], index[2:0]) & ~pt_rdata[16*m +: 16]);
    end
  end

  // form the partition accesses of the sequence
  always_comb begin
    main_valid = 1'b0;
    main_write = 1'b1;
    main_mods = 4'hF;
    main_addr = P_RX_SPARES;
    main_wdata = 16'hFFFF;
    case (state)
      S_ENABLE: begin
        main_valid = 1'b1;
        if (index < 7'(LANE_REGS)) begin
          main_addr = P_RX_LANE_ON + 8'(index);
        end else if (index == 7'(LANE_REGS)) begin
          main_addr = P_TX_SPARES;
        end else begin
          main_addr = P_SWITCH_CTRL;
          main_wdata = 16'd0;
        end
      end
      S_CHECK_READ: begin
        main_valid = 1'b1;
        main_write = 1'b0;
        if (index < 7'd5) begin
          main_addr = P_RX_LOCK + 8'(index);
        end else if (index < 7'd10) begin
          main_addr = P_RX_FIFO_ERR + 8'(index) - 8'd5;
        end else if (index < 7'(10 + PHYS_LANES)) begin
          main_addr = P_RX_ERR_CNT + 8'(index) - 8'd10;
        end else begin
          main_addr = P_RX_MARK_MISS + 8'(index) - 8'(10 + PHYS_LANES);
        end
      end
      S_GO_WAIT: begin
        main_valid = lanes_back;
        main_addr = P_RX_LANE_ON + 8'(index);
      end
      S_BAD_OFF: begin
        main_valid = 1'b1;
        main_mods = 4'b0001 << lane_mod;
        main_addr = P_RX_LANE_ON + 8'(lane_reg);
        main_wdata = ~lane_word(bad[lane_mod] & ~spared[lane_mod], lane_reg);
      end
      S_LANE_WRITE: begin
        main_valid = 1'b1;
        main_mods = 4'b0001 << lane_mod;
        main_addr = P_RX_LANE_ON + 8'(lane_reg);
        main_wdata = lane_word(rx_on[lane_mod] | rx_added_lanes[lane_mod], lane_reg);
      end
      S_RX_LANES: begin
        main_valid = 1'b1;
        main_mods = 4'b0001 << lane_mod;
        main_addr = P_RX_LANE_ON + 8'(lane_reg);
        main_wdata = lane_word(rx_used_lanes[lane_mod], lane_reg);
      end
      S_LANE_READ: begin
        main_valid = 1'b1;
        main_write = 1'b0;
        main_addr = P_RX_LOCK + 8'(index);
      end
      S_ARM_WRITE: begin
        main_valid = 1'b1;
        if (index < 7'd8) begin
          main_mods = 4'b0001 << index_mod;
          main_addr = P_PEND + 8'(index_half);
          main_wdata = {2'd0, index_rx_map};
        end else if (index == 7'd8) begin
          main_addr = P_RX_SWITCH_W;
          main_wdata = commit_w;
        end else begin
          main_addr = P_SWITCH_CTRL;
          main_wdata = {14'd0, tx_armed, 1'b1};
        end
      end
      S_TX_SPARES: begin
        main_valid = 1'b1;
        main_mods = 4'b0001 << index[1:0];
        main_addr = P_TX_SPARES;
        main_wdata = {12'hFFF, tx_map_spares[index[1:0]]};
      end
      S_SEQ_WRITE: begin
        main_valid = 1'b1;
        main_addr = P_TX_SEQ;
        main_wdata = {8'd0, tx_seq};
      end
      default: begin
      end
    endcase
  end

  // give the far die's requests the partition bus first
  assign serve_go = serve_valid && pt_ready;
  assign main_go = main_valid && pt_ready && !serve_valid;

  assign pt_valid = serve_valid || main_valid;
  assign pt_write = serve_valid || main_write;
  assign pt_mods = serve_valid ? serve_mods : main_mods;
  assign pt_addr = serve_valid ? serve_addr : main_addr;
  assign pt_wdata = serve_valid ? serve_wdata : main_wdata;

  // follow every RX lane enable written over the bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_on <= {MODULES{LANE_ON_RESET}};
    end else if (pt_valid && pt_ready && pt_write) begin
      for (int m = 0; m < MODULES; m++) begin
        for (int p = 0; p < PHYS_LANES; p++) begin
          if (pt_mods[m] && pt_addr == P_RX_LANE_ON + 8'(p / 16)) begin
            rx_on[m][p] <= pt_wdata[p % 16];
          end
        end
      end
    end
  end

  // track the TX spare enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_spares <= '0;
    end else if (serve_go && serve_addr == P_TX_SPARES) begin
      tx_spares[ind_mod] <= serve_wdata[3:0];
    end else if (main_go && state == S_ENABLE) begin
      tx_spares <= '1;
    end else if (main_go && state == S_TX_SPARES) begin
      tx_spares[index[1:0]] <= main_wdata[3:0];
    end
  end

  // form the sideband requests of the sequence
  always_comb begin
    sb_req_valid = 1'b1;
    sb_req_opcode = SB_PARAM;
    sb_req_payload = '0;
    case (state)
      S_PARAM_SEND: begin
        sb_req_payload = OWN_PARAM | (seq_lost ? SEQ_LOST_BIT : '0);
      end
      S_TRAIN_SEND: begin
        sb_req_opcode = SB_TRAIN;
      end
      S_SPARE_SEND: begin
        sb_req_opcode = SB_SPARE_ON;
        sb_req_payload = {1'b1, 1'b0, index[1:0], 16'd0, rx_added_lanes[index[1:0]][35:32], 16'd0};
      end
      S_MAP_SEND: begin
        sb_req_opcode = SB_MAP_REQ;
        sb_req_payload = {1'b1, 1'b0, index_mod, 3'd0, index_half, 2'd0, index_rx_map, commit_w};
      end
      S_READY_SEND: begin
        sb_req_opcode = SB_RX_READY;
      end
      S_START_SEND: begin
        sb_req_opcode = SB_TX_START;
        sb_req_payload = {24'd0, tx_flit_w};
      end
      S_DONE_SEND: begin
        sb_req_opcode = SB_COMMIT_DONE;
        sb_req_payload = {24'd0, commit_w};
      end
      default: begin
        sb_req_valid = 1'b0;
      end
    endcase
  end

  // decode a far die request
  assign ind_dir = sb_ind_payload[39];
  assign ind_mod = sb_ind_payload[37:36];
  assign ind_half = sb_ind_payload[32];
  assign ind_map = sb_ind_payload[29:16];
  assign ind_w = sb_ind_payload[15:0];
  assign ind_spares = sb_ind_payload[19:16];
  assign ind_refuse = ind_dir ? late(ind_w, tx_lwc) : (late(ind_w, rx_lwc) || commit_busy);

  // carry out a far die request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve <= R_IDLE;
      serve_step <= '0;
      sb_ind_done <= 1'b0;
    end else begin
      sb_ind_done <= 1'b0;
      case (serve)
        R_IDLE: begin
          if (sb_ind_valid) begin
            serve_step <= '0;
            if (sb_ind_opcode == SB_SPARE_ON || (sb_ind_opcode == SB_MAP_REQ && !ind_refuse)) begin
              serve <= R_WRITE;
            end else begin
              serve <= R_HOLD;
              sb_ind_done <= 1'b1;
            end
          end
        end
        R_WRITE: begin
          if (serve_go && serve_step == serve_last) begin
            serve <= R_HOLD;
            sb_ind_done <= 1'b1;
          end else if (serve_go) begin
            serve_step <= serve_step + 2'd1;
          end
        end
        default: begin
          serve <= R_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (serve == R_IDLE && sb_ind_valid) begin
      sb_ind_status <= sb_ind_opcode == SB_MAP_REQ && ind_refuse ? SB_REFUSED : SB_DONE;
      sb_ind_waiting <= state == S_PARAM_WAIT && acked;
    end
  end

  assign serve_valid = serve == R_WRITE;
  assign serve_last = sb_ind_opcode == SB_SPARE_ON ? 2'd0 : 2'd2;

  always_comb begin
    serve_mods = 4'hF;
    serve_addr = P_SWITCH_CTRL;
    serve_wdata = {14'd0, tx_armed || ind_dir, rx_armed || !ind_dir};
    if (sb_ind_opcode == SB_SPARE_ON) begin
      serve_mods = 4'b0001 << ind_mod;
      serve_addr = ind_dir ? P_TX_SPARES : P_RX_SPARES;
      serve_wdata = ind_dir ? {12'hFFF, ind_spares | tx_spares[ind_mod]} : lane_word(rx_on[ind_mod], 3'd2) | 16'(ind_spares);
    end else if (serve_step == 2'd0) begin
      serve_mods = 4'b0001 << ind_mod;
      serve_addr = P_PEND + {6'd0, ind_dir, ind_half};
      serve_wdata = {2'd0, ind_map};
    end else if (serve_step == 2'd1) begin
      serve_addr = ind_dir ? P_TX_SWITCH_W : P_RX_SWITCH_W;
      serve_wdata = ind_w;
    end
  end

  // Take the far die's TRAIN, RX_READY and TX_START only in the phases that
  // wait for them, so that one sent before a restart and received after it
  // is answered and dropped. A TRAIN may come before this die's PARAM is
  // answered, so in PARAM it counts once the far die's PARAM has come, which
  // any stale TRAIN precedes on the sideband.
  assign far_request = serve == R_IDLE && sb_ind_valid;
  assign expect_train = far_started && (train_state == 4'd1 || train_state == 4'd2);
  assign expect_ready = train_state >= 4'd2 && train_state <= 4'd7;
  assign expect_start = train_state >= 4'd7 && train_state <= 4'd10;

  // A far die whose PARAM this die answered before it started, and which
  // now waits only for this die's PARAM, says so in its answer. That answer
  // then stands for the far PARAM, which the far die does not send again.
  assign far_waiting = state == S_PARAM_WAIT && sb_resp_valid && sb_resp_payload[PARAM_WAITING];

  // Record what the far die has reported, a resent PARAM too. A PARAM that
  // restarts training does not count toward the end of the new exchange,
  // which waits for a later PARAM or an answer with WAITING: counted, it let
  // two dies that each held the other's old PARAM restart each other without
  // end. It still lets the far die's TRAIN count, which follows it.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      far_param <= 1'b0;
      far_started <= 1'b0;
      far_train <= 1'b0;
      far_ready <= 1'b0;
    end
    if (far_waiting || sb_param_again) begin
      far_param <= 1'b1;
      far_started <= 1'b1;
    end
    if (far_request) begin
      if (sb_ind_opcode == SB_PARAM) begin
        far_param <= !far_restart;
        far_started <= 1'b1;
        far_train <= 1'b0;
      end
      if (sb_ind_opcode == SB_TRAIN && expect_train) begin
        far_train <= 1'b1;
      end
      if (sb_ind_opcode == SB_RX_READY && expect_ready) begin
        far_ready <= 1'b1;
      end
    end
  end

  // The parameter exchange ends when this die's PARAM is answered and the far
  // die's PARAM has come, in either order, or with an answer that says the
  // far die waits.
  assign param_done = state == S_PARAM_WAIT && (acked || sb_resp_valid) && (far_param || far_waiting)
                      && !(sb_resp_valid && sb_resp_payload[7:0] != PROTOCOL_VERSION);

  // Latch a SEQ_LOST flag from the far die until this die's next clear, so
  // that a restart between the two loses nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      far_lost <= 1'b0;
    end else if ((serve == R_IDLE && sb_ind_valid && sb_ind_opcode == SB_PARAM && sb_ind_payload[PARAM_SEQ_LOST])
                 || (state == S_PARAM_WAIT && sb_resp_valid && sb_resp_payload[PARAM_SEQ_LOST])) begin
      far_lost <= 1'b1;
    end else if (seq_clear) begin
      far_lost <= 1'b0;
    end
  end

  // clear the retry state after a lost sequence at either end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_lost <= 1'b1;
      seq_clear <= 1'b0;
    end else begin
      seq_clear <= param_done && link_en && !start
                   && (seq_lost || far_lost || (sb_resp_valid && sb_resp_payload[PARAM_SEQ_LOST]));
      if (seq_clear) begin
        seq_lost <= 1'b0;
      end
    end
  end

  // track the armed switches until their word passes
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rx_armed <= 1'b0;
      tx_armed <= 1'b0;
    end else begin
      if (rx_armed && rx_word && rx_lwc == rx_arm_w) begin
        rx_armed <= 1'b0;
      end
      if (tx_switched) begin
        tx_armed <= 1'b0;
      end
      if (main_go && state == S_ARM_WRITE && index == 7'd9) begin
        rx_armed <= 1'b1;
      end
      if (main_go && state == S_ENABLE && index == 7'd6) begin
        rx_armed <= 1'b0;
        tx_armed <= 1'b0;
      end
      if (serve_go && serve_step == 2'd2 && sb_ind_opcode == SB_MAP_REQ) begin
        rx_armed <= rx_armed || !ind_dir;
        tx_armed <= tx_armed || ind_dir;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_go && state == S_ARM_WRITE && index == 7'd9) begin
      rx_arm_w <= commit_w;
    end
    if (serve_go && serve_step == 2'd2 && !ind_dir) begin
      rx_arm_w <= ind_w;
    end
    if (serve_go && serve_step == 2'd2 && ind_dir) begin
      tx_arm_w <= ind_w;
    end
  end

  // Hold the transmitter from a TX switch under traffic until the far die
  // confirms its RX switch at the same W. A switch at a later W moves the
  // awaited W and restarts the timeout.
  assign done_match = serve == R_IDLE && sb_ind_valid && sb_ind_opcode == SB_COMMIT_DONE && ind_w == hold_w;
  assign hold_expired = tx_hold && hold_timer == 14'(HOLD_TIMEOUT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n || start || !link_en) begin
      tx_hold <= 1'b0;
    end else if (tx_switched && link_up) begin
      tx_hold <= 1'b1;
    end else if (done_match) begin
      tx_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_switched) begin
      hold_w <= tx_arm_w;
    end
    if (tx_switched || !tx_hold) begin
      hold_timer <= '0;
    end else begin
      hold_timer <= hold_timer + 14'd1;
    end
  end

  // turn flits on at the far die's first flit word
  always_ff @(posedge clk) begin
    if (!rst_n || start || !link_en) begin
      rx_flit_armed <= 1'b0;
      rx_flit_on <= 1'b0;
    end else if (far_request && sb_ind_opcode == SB_TX_START && expect_start) begin
      rx_flit_armed <= 1'b1;
    end else if (rx_flit_armed && rx_word && rx_lwc == rx_flit_w) begin
      rx_flit_armed <= 1'b0;
      rx_flit_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (far_request && sb_ind_opcode == SB_TX_START && expect_start) begin
      rx_flit_w <= ind_w;
    end
  end

  // report lane errors and the phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_lane_err <= 1'b0;
    end else begin
      ev_lane_err <= link_up && |lane_err;
    end
  end

  assign commit_busy = repair || (state >= S_MAP_SCAN && state <= S_DONE_WAIT);

  always_comb begin
    case (state)
      S_IDLE: train_state = 4'd0;
      S_PARAM_SEND, S_PARAM_WAIT: train_state = 4'd1;
      S_ENABLE, S_TRAIN_SEND, S_TRAIN_WAIT: train_state = 4'd2;
      S_SETTLE, S_ARM1_WAIT, S_ARM_GAP, S_ARM2_WAIT, S_MEASURE, S_GO_WAIT, S_BAD_OFF: train_state = 4'd3;
      S_LOCK_WAIT, S_CHECK_READ, S_CHECK_WAIT: train_state = 4'd4;
      S_MAP_SCAN: train_state = 4'd5;
      S_RX_LANES: train_state = repair ? 4'd10 : 4'd7;
      S_READY_SEND, S_READY_WAIT, S_TX_SPARES: train_state = 4'd7;
      S_SEQ_WRITE, S_START_SEND, S_START_WAIT, S_FLIT_WAIT: train_state = 4'd8;
      S_UP: train_state = 4'd9;
      S_FAIL: train_state = 4'd15;
      default: train_state = repair ? 4'd10 : 4'd6;
    endcase
  end

endmodule
