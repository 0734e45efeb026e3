// Mataram-D2D reference model

package d2d_ref_pkg;

  import d2d_pkg::*;

  typedef logic [2047:0] flit_t;
  typedef logic [511:0] slice_t;
  typedef logic [13:0] half_map_t;

  // header of a flit, bytes 0 to 3 read little-endian
  typedef struct packed {
    logic [7:0] crc8;
    logic [1:0] reserved_high;
    logic nak;
    logic ack_valid;
    logic [7:0] ack;
    logic [1:0] reserved_low;
    logic [7:0] seq;
    logic [1:0] kind;
  } header_t;

  parameter int FLIT_BYTES = 256;
  parameter int LINK_LANES = MODULES * PHYS_LANES;
  parameter logic [31:0] CRC32_INIT = 32'hFFFF_FFFF;
  parameter logic [15:0] PRBS_SEED_LOW = 16'h5A5A;

  // ---------------------------------------------------------------------------
  // CRC-32, bit-serial, most significant bit first

  function automatic logic [31:0] crc32_bit(logic [31:0] crc, logic data_bit);
    logic feedback;
    feedback = crc[31] ^ data_bit;
    crc = {crc[30:0], 1'b0};
    if (feedback)
      crc = crc ^ CRC32_POLY;
    return crc;
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    for (int k = 7; k >= 0; k--)
      crc = crc32_bit(crc, data[k]);
    return crc;
  endfunction

  // M(c, n) = c * x^n mod G, which is n zero bits shifted in
  function automatic logic [31:0] crc32_shift(logic [31:0] crc, int bits);
    for (int k = 0; k < bits; k++)
      crc = crc32_bit(crc, 1'b0);
    return crc;
  endfunction

  // Clear the CRC field, the only bits that the flit CRC does not cover
  function automatic flit_t flit_crc_view(flit_t flit);
    flit[2047:2016] = '0;
    return flit;
  endfunction

  function automatic slice_t slice_crc_view(slice_t slice, int position);
    if (position == 3)
      slice[511:480] = '0;
    return slice;
  endfunction

  // Flit CRC over bytes 0 to 255, bit 7 first
  function automatic logic [31:0] flit_crc(flit_t flit);
    logic [31:0] crc;
    flit = flit_crc_view(flit);
    crc = CRC32_INIT;
    for (int j = 0; j < FLIT_BYTES; j++)
      crc = crc32_byte(crc, flit[8*j +: 8]);
    return crc;
  endfunction

  // Zero-initialised partial of one module's slice
  function automatic logic [31:0] slice_crc(slice_t slice, int position);
    logic [31:0] crc;
    slice = slice_crc_view(slice, position);
    crc = '0;
    /*verilator unroll_disable*/
    for (int j = 0; j < SLICE_BYTES; j++)
      crc = crc32_byte(crc, slice[8*j +: 8]);
    return crc;
  endfunction

  // Combine four partials into the flit CRC
  function automatic logic [31:0] crc_combine(logic [31:0] partial0, logic [31:0] partial1,
                                              logic [31:0] partial2, logic [31:0] partial3);
    return crc32_shift(CRC32_INIT, 2048) ^ crc32_shift(partial0, 1536) ^
           crc32_shift(partial1, 1024) ^ crc32_shift(partial2, 512) ^ partial3;
  endfunction

  function automatic logic [31:0] flit_crc_by_partials(flit_t flit);
    logic [31:0] partial [4];
    for (int m = 0; m < MODULES; m++)
      partial[m] = slice_crc(flit[512*m +: 512], m);
    return crc_combine(partial[0], partial[1], partial[2], partial[3]);
  endfunction

  // CRC term of header bits 31:12, the zero-initialised CRC-32 of a flit that is zero elsewhere. The ACK fields are
  // inserted after the CRC is formed, so the transmitter XORs this term into the CRC field.
  function automatic logic [31:0] header_crc_term(logic [31:0] header);
    logic [31:0] crc;
    header[11:0] = '0;
    crc = '0;
    for (int j = 0; j < 4; j++)
      crc = crc32_byte(crc, header[8*j +: 8]);
    return crc32_shift(crc, 8 * (FLIT_BYTES - 4));
  endfunction

  // ---------------------------------------------------------------------------
  // CRC-8, polynomial 0x07, initial value zero

  function automatic logic [7:0] crc8_bit(logic [7:0] crc, logic data_bit);
    logic feedback;
    feedback = crc[7] ^ data_bit;
    crc = {crc[6:0], 1'b0};
    if (feedback)
      crc = crc ^ CRC8_POLY;
    return crc;
  endfunction

  // CRC-8 of the low count bits of data, the highest of them first
  function automatic logic [7:0] crc8_bits(logic [63:0] data, int count);
    logic [7:0] crc;
    crc = '0;
    for (int k = count - 1; k >= 0; k--)
      crc = crc8_bit(crc, data[k]);
    return crc;
  endfunction

  // Header CRC-8 over bits 23 down to 12
  function automatic logic [7:0] header_crc8(logic [31:0] header);
    return crc8_bits(64'(header[23:12]), 12);
  endfunction

  // ---------------------------------------------------------------------------
  // Flit build and parse

  function automatic header_t flit_header(flit_t flit);
    return header_t'(flit[31:0]);
  endfunction

  function automatic logic [31:0] flit_crc_field(flit_t flit);
    return flit[2047:2016];
  endfunction

  // Zero the adapter's bytes of a fabric flit
  function automatic flit_t flit_payload(flit_t flit);
    flit[31:0] = '0;
    flit[2047:2016] = '0;
    return flit;
  endfunction

  // Build a data flit from fabric bytes, with the flit CRC of zero ACK fields
  function automatic flit_t flit_build_data(flit_t fabric, logic [7:0] seq);
    flit_t flit;
    header_t header;
    flit = flit_payload(fabric);
    header = '0;
    header.kind = FLIT_DATA;
    header.seq = seq;
    flit[31:0] = header;
    flit[2047:2016] = flit_crc(flit);
    return flit;
  endfunction

  function automatic flit_t flit_build_idle();
    flit_t flit;
    flit = '0;
    flit[2047:2016] = flit_crc(flit);
    return flit;
  endfunction

  // Fill the ACK fields and the header CRC-8, and move the flit CRC from the old fields' term to the new one's
  function automatic flit_t flit_set_ack(flit_t flit, logic [7:0] ack, logic ack_valid, logic nak);
    header_t header;
    logic [31:0] old_term;
    header = flit_header(flit);
    old_term = header_crc_term(header);
    header.ack = ack;
    header.ack_valid = ack_valid;
    header.nak = nak;
    header.reserved_high = '0;
    header.crc8 = header_crc8(header);
    flit[31:0] = header;
    flit[2047:2016] = flit[2047:2016] ^ old_term ^ header_crc_term(header);
    return flit;
  endfunction

  function automatic logic flit_crc_good(flit_t flit);
    return flit_crc(flit) == flit_crc_field(flit);
  endfunction

  function automatic logic header_crc_good(flit_t flit);
    return header_crc8(flit[31:0]) == flit[31:24];
  endfunction

  // Fabric view of a received flit: adapter bytes read as zero
  function automatic flit_t flit_deliver_view(flit_t flit);
    return flit_payload(flit);
  endfunction

  // ---------------------------------------------------------------------------
  // Training pattern

  function automatic logic [22:0] prbs23_seed(int position);
    return {7'(position), PRBS_SEED_LOW};
  endfunction

  // Step the generator eight times, bit k of the byte from step k
  function automatic logic [30:0] prbs23_step_byte(logic [22:0] state);
    logic [7:0] data;
    logic feedback;
    for (int k = 0; k < 8; k++) begin
      feedback = state[22] ^ state[17];
      state = {state[21:0], feedback};
      data[k] = feedback;
    end
    return {data, state};
  endfunction

  // Byte of physical position p at link word count lwc, stepped from the seed
  function automatic logic [7:0] training_byte(int position, logic [15:0] lwc);
    logic [22:0] state;
    logic [30:0] step;
    if (lwc[7:0] == 8'd0)
      return MARKER_BYTE;
    if (lwc[7:0] == 8'd1)
      return lwc[15:8];
    state = prbs23_seed(position);
    step = '0;
    for (int index = 2; index <= int'(lwc[7:0]); index++) begin
      step = prbs23_step_byte(state);
      state = step[22:0];
    end
    return step[30:23];
  endfunction

  // ---------------------------------------------------------------------------
  // Lane map

  function automatic logic [6:0] map_b0(half_map_t map);
    return map[6:0];
  endfunction

  function automatic logic [6:0] map_b1(half_map_t map);
    return map[13:7];
  endfunction

  // Position q used by logical lane l (0 to 31) of a half
  function automatic int position(int logical, half_map_t map);
    int b0;
    int b1;
    int shift;
    b0 = int'(map_b0(map));
    b1 = int'(map_b1(map));
    if (logical < b0)
      shift = 0;
    else if (logical < b1 - 1)
      shift = 1;
    else
      shift = 2;
    return logical + shift;
  endfunction

  function automatic int half_physical(int half, int position_in_half);
    return (half == 0) ? position_in_half : PHYS_LANES - 1 - position_in_half;
  endfunction

  function automatic int physical_half(int physical);
    return (physical < HALF_POSITIONS) ? 0 : 1;
  endfunction

  function automatic int physical_position(int physical);
    return (physical < HALF_POSITIONS) ? physical : PHYS_LANES - 1 - physical;
  endfunction

  // Physical lane (0 to 67) of logical lane l (0 to 63) of a module
  function automatic int logical_to_physical(int logical, half_map_t map_half0, half_map_t map_half1);
    if (logical < 32)
      return half_physical(0, position(logical, map_half0));
    return half_physical(1, position(logical - 32, map_half1));
  endfunction

  // Map of a half that avoids the given bad positions, 127 for none
  function automatic half_map_t map_from_bad(int bad0, int bad1);
    int low;
    int high;
    low = (bad0 < bad1) ? bad0 : bad1;
    high = (bad0 < bad1) ? bad1 : bad0;
    return {7'(high), 7'(low)};
  endfunction

  // Whether a half map selects spare position q (32 or 33). The 32 logical lanes take the first 32 good
  // positions, so a bad spare at 33 alone selects neither spare. The trainer enables exactly these spares.
  function automatic bit map_selects(half_map_t map, int spare_position);
    int bad_below;
    if (spare_position == int'(map_b0(map)) || spare_position == int'(map_b1(map)))
      return 1'b0;
    bad_below = int'(int'(map_b0(map)) < spare_position) + int'(int'(map_b1(map)) < spare_position);
    return spare_position - bad_below < 32;
  endfunction

  // Spares that two half maps select, bit i for physical lane 32 + i
  function automatic logic [3:0] map_spares(half_map_t map_half0, half_map_t map_half1);
    return {map_selects(map_half1, 32), map_selects(map_half1, 33), map_selects(map_half0, 33),
            map_selects(map_half0, 32)};
  endfunction

  // ---------------------------------------------------------------------------
  // Sideband messages

  parameter logic [7:0] SB_RESPONSE = 8'h80;

  typedef struct packed {
    logic [7:0] opcode;
    logic [3:0] tag;
    logic [3:0] status;
    logic [39:0] payload;
    logic [7:0] crc;
  } sb_message_t;

  // CRC-8 over message bits 63 down to 8
  function automatic logic [7:0] sb_crc8(logic [63:0] message);
    return crc8_bits(64'(message[63:8]), 56);
  endfunction

  function automatic logic [63:0] sb_encode(logic [7:0] opcode, logic [3:0] tag, logic [3:0] status,
                                            logic [39:0] payload);
    sb_message_t message;
    message.opcode = opcode;
    message.tag = tag;
    message.status = status;
    message.payload = payload;
    message.crc = '0;
    message.crc = sb_crc8(message);
    return message;
  endfunction

  function automatic sb_message_t sb_decode(logic [63:0] message);
    return sb_message_t'(message);
  endfunction

  function automatic logic sb_crc_good(logic [63:0] message);
    return sb_crc8(message) == message[7:0];
  endfunction

  function automatic logic sb_is_response(logic [63:0] message);
    return message[63];
  endfunction

  // Payload fields, placed at their message bit positions less 8
  function automatic logic [39:0] sb_param_payload(logic [7:0] version, logic [3:0] depth, logic seq_lost);
    logic [39:0] payload = '0;
    payload[7:0] = version;
    payload[11:8] = depth;
    payload[PARAM_SEQ_LOST] = seq_lost;
    return payload;
  endfunction

  function automatic logic [39:0] sb_word_payload(logic [15:0] word);
    logic [39:0] payload = '0;
    payload[15:0] = word;
    return payload;
  endfunction

  function automatic logic [39:0] sb_spare_payload(logic direction, int partition, logic [3:0] spares);
    logic [39:0] payload = '0;
    payload[39] = direction;
    payload[37:36] = 2'(partition);
    payload[19:16] = spares;
    return payload;
  endfunction

  function automatic logic [39:0] sb_map_payload(logic direction, int partition, int half, half_map_t map,
                                                 logic [15:0] word);
    logic [39:0] payload = '0;
    payload[39] = direction;
    payload[37:36] = 2'(partition);
    payload[32] = 1'(half);
    payload[29:16] = map;
    payload[15:0] = word;
    return payload;
  endfunction

  function automatic logic [39:0] sb_mb_data_payload(logic [7:0] index, logic [31:0] word);
    return {index, word};
  endfunction

  function automatic logic [39:0] sb_mb_done_payload(logic [7:0] last);
    return {last, 32'h0};
  endfunction

  // Field readers of a message
  function automatic logic [7:0] sb_version(logic [63:0] message);
    return message[15:8];
  endfunction

  function automatic logic [3:0] sb_depth(logic [63:0] message);
    return message[19:16];
  endfunction

  function automatic logic sb_seq_lost(logic [63:0] message);
    return message[8 + PARAM_SEQ_LOST];
  endfunction

  function automatic logic [15:0] sb_word(logic [63:0] message);
    return message[23:8];
  endfunction

  function automatic logic sb_direction(logic [63:0] message);
    return message[47];
  endfunction

  function automatic int sb_partition(logic [63:0] message);
    return int'(message[45:44]);
  endfunction

  function automatic int sb_half(logic [63:0] message);
    return int'(message[40]);
  endfunction

  function automatic half_map_t sb_map(logic [63:0] message);
    return message[37:24];
  endfunction

  function automatic logic [3:0] sb_spares(logic [63:0] message);
    return message[27:24];
  endfunction

  function automatic logic [7:0] sb_mb_index(logic [63:0] message);
    return message[47:40];
  endfunction

  function automatic logic [31:0] sb_mb_word(logic [63:0] message);
    return message[39:8];
  endfunction

  function automatic string sb_name(logic [7:0] opcode);
    string name;
    case (opcode & 8'h7F)
      SB_PARAM: name = "PARAM";
      SB_TRAIN: name = "TRAIN";
      SB_RX_READY: name = "RX_READY";
      SB_TX_START: name = "TX_START";
      SB_SPARE_ON: name = "SPARE_ON";
      SB_MAP_REQ: name = "MAP_REQ";
      SB_COMMIT_DONE: name = "COMMIT_DONE";
      SB_MB_DATA: name = "MB_DATA";
      SB_MB_DONE: name = "MB_DONE";
      default: name = $sformatf("OPCODE_%02h", opcode);
    endcase
    return opcode[7] ? {name, "_ACK"} : name;
  endfunction

endpackage
