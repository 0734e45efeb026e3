// Mataram-D2D package

package d2d_pkg;

  // sizing
  parameter int DESKEW_DEPTH = 3;

  // lanes of one module partition
  parameter int DATA_LANES = 64;
  parameter int SPARE_LANES = 4;
  parameter int PHYS_LANES = DATA_LANES + SPARE_LANES;
  parameter int HALF_POSITIONS = 34;
  parameter int MODULES = 4;

  // flit slice of one module
  parameter int SLICE_BITS = 512;
  parameter int SLICE_BYTES = 64;

  // link word schedule
  parameter int SLOTS = 17;
  parameter int MARKER_PERIOD = 256;
  parameter logic [7:0] MARKER_BYTE = 8'hBC;

  // flit types
  parameter logic [1:0] FLIT_IDLE = 2'd0;
  parameter logic [1:0] FLIT_DATA = 2'd1;

  // retry window
  parameter int RETRY_WINDOW = 64;

  // map of one half: {b1, b0}, positions 0 to 33, 127 for none
  parameter logic [6:0] NO_LANE = 7'd127;
  parameter logic [13:0] MAP_IDENTITY = {NO_LANE, NO_LANE};

  // CRC-32 of a flit, CRC-8 of a header and of a sideband message
  parameter logic [31:0] CRC32_POLY = 32'h04C1_1DB7;
  parameter logic [7:0] CRC8_POLY = 8'h07;

  // training and repair timing
  parameter int SETTLE_CYCLES = 512;
  parameter int READ_GO_DELAY = 268;
  parameter int LOCK_CYCLES = 512;
  parameter int SPARE_LOCK_CYCLES = 1024;
  parameter logic [15:0] COMMIT_LEAD = 16'd1024;
  parameter logic [15:0] COMMIT_MARGIN = 16'd256;
  parameter logic [7:0] PROTOCOL_VERSION = 8'd2;
  parameter int HOLD_TIMEOUT = 8192;

  // sideband messages
  parameter int SB_RESEND_CYCLES = 1024;
  parameter logic [7:0] SB_PARAM = 8'h01;
  parameter logic [7:0] SB_TRAIN = 8'h02;
  parameter logic [7:0] SB_RX_READY = 8'h03;
  parameter logic [7:0] SB_TX_START = 8'h04;
  parameter logic [7:0] SB_SPARE_ON = 8'h05;
  parameter logic [7:0] SB_MAP_REQ = 8'h06;
  parameter logic [7:0] SB_COMMIT_DONE = 8'h07;
  parameter logic [7:0] SB_MB_DATA = 8'h08;
  parameter logic [7:0] SB_MB_DONE = 8'h09;
  parameter logic [3:0] SB_DONE = 4'd0;
  parameter logic [3:0] SB_REFUSED = 4'd1;
  parameter logic [3:0] SB_BUSY = 4'd2;

  // SEQ_LOST flag of PARAM, payload bit 12 (message bit 20)
  parameter int PARAM_SEQ_LOST = 12;

  // WAITING flag of PARAM's answer, payload bit 13 (message bit 21)
  parameter int PARAM_WAITING = 13;

endpackage
