// Reference model self-test

module ref_pkg_test;

  import d2d_pkg::*;
  import d2d_ref_pkg::*;

  int failures = 0;
  int fault = 0;

  task automatic check(string name, logic [63:0] got, logic [63:0] expected);
    if (got !== expected) begin
      $display("ref_pkg_test: %s FAILED, got %h, expected %h", name, got, expected);
      failures++;
    end else begin
      $display("ref_pkg_test: %s ok", name);
    end
  endtask

  // CRC of a byte string, bit-serial
  function automatic logic [31:0] crc32_of_string(string text);
    logic [31:0] crc = CRC32_INIT;
    for (int j = 0; j < text.len(); j++)
      crc = crc32_byte(crc, text[j]);
    return crc;
  endfunction

  function automatic logic [7:0] crc8_of_string(string text);
    logic [7:0] crc = '0;
    for (int j = 0; j < text.len(); j++)
      for (int k = 7; k >= 0; k--)
        crc = crc8_bit(crc, text[j][k]);
    return crc;
  endfunction

  // Flit with a payload that depends on a seed
  function automatic flit_t sample_flit(int seed);
    flit_t flit;
    for (int j = 0; j < FLIT_BYTES; j++)
      flit[8*j +: 8] = 8'((j * 37 + seed * 11 + (j >> 3)) ^ (seed >> 2));
    return flit;
  endfunction

  // Running generator of one lane from lwc 0 to 255
  function automatic logic [7:0] running_byte(int position, int index);
    logic [22:0] state;
    logic [30:0] step;
    logic [7:0] data;
    state = prbs23_seed(position);
    data = '0;
    for (int i = 2; i <= index; i++) begin
      step = prbs23_step_byte(state);
      state = step[22:0];
      data = step[30:23];
    end
    return data;
  endfunction

  // Logical lane shift of a half for bad positions b0, b1
  function automatic int shift_of(int logical, int bad0, int bad1);
    return position(logical, map_from_bad(bad0, bad1)) - logical;
  endfunction

  // Spares of a map in both halves, bit i for physical lane 32 + i, as the specification words the rule. The
  // wrong rule, for a fault injection, takes q below 32 plus the bad count, which adds spare 32 for a bad 33 alone.
  function automatic logic [3:0] spare_rule(half_map_t map, bit wrong_rule);
    logic [3:0] spares;
    int bad [2];
    int bad_count;
    bad[0] = int'(map_b0(map));
    bad[1] = int'(map_b1(map));
    bad_count = int'(bad[0] != 127) + int'(bad[1] != 127);
    for (int q = 32; q < 34; q++) begin
      bit good;
      int below;
      good = q != bad[0] && q != bad[1];
      below = int'(bad[0] < q) + int'(bad[1] < q);
      if (wrong_rule)
        spares[q - 32] = good && q < 32 + bad_count;
      else
        spares[q - 32] = good && below >= q - 31;
    end
    return {spares[0], spares[1], spares[1], spares[0]};
  endfunction

  initial begin
    flit_t flit;
    flit_t built;
    header_t header;
    logic [31:0] expected_crc;

    if ($value$plusargs("fault=%d", fault))
      $display("ref_pkg_test: fault %0d injected", fault);

    // check known CRC vectors
    check("crc32 check value", crc32_of_string("123456789"), (fault == 1) ? 64'h0 : 64'h0376_E6E7);
    check("crc8 check value", crc8_of_string("123456789"), 64'hF4);

    // check the flit CRC two ways
    for (int seed = 0; seed < 6; seed++) begin
      flit = sample_flit(seed);
      expected_crc = flit_crc(flit);
      if (fault == 2)
        flit[700] = ~flit[700];
      check($sformatf("flit crc by partials, seed %0d", seed), flit_crc_by_partials(flit), expected_crc);
    end

    // check that the CRC field alone is left out of the flit CRC, and that the header's top bits are not
    flit = sample_flit(9);
    built = flit;
    built[2047:2016] = 32'h1234_5678;
    check("flit crc ignores its field", flit_crc(built), flit_crc(flit));
    built[19] = ~built[19];
    check("flit crc covers the ack field", flit_crc(built) != flit_crc(flit), 1);

    // check that the header's CRC term is the change that its top bits make to the flit CRC
    for (int seed = 0; seed < 4; seed++) begin
      flit = sample_flit(seed);
      flit[31:12] = '0;
      built = flit;
      built[31:12] = 20'(32'h9E37_79B9 >> (3 * seed));
      check($sformatf("header crc term, seed %0d", seed), flit_crc(flit) ^ header_crc_term(built[31:0]),
            (fault == 7) ? flit_crc(flit) : flit_crc(built));
    end

    // check the receiver's zero sum on a built flit
    built = flit_set_ack(flit_build_data(sample_flit(3), 8'd77), 8'd12, 1'b1, 1'b0);
    header = flit_header(built);
    check("data header type and seq", {header.kind, header.seq}, {FLIT_DATA, 8'd77});
    check("data flit crc good", flit_crc_good(built), 1);
    check("data header crc good", header_crc_good(built), 1);
    flit = built;
    flit[100] = ~flit[100];
    check("corrupted flit crc bad", flit_crc_good(flit), 0);
    flit = built;
    flit[14] = ~flit[14];
    check("corrupted ack crc bad", header_crc_good(flit), 0);
    check("corrupted ack fails flit crc", flit_crc_good(flit), 0);
    flit = flit_set_ack(built, 8'd200, 1'b1, 1'b1);
    check("ack fields replaced, flit crc good", flit_crc_good(flit), 1);
    check("partials zero sum", crc_combine(slice_crc(built[511:0], 0), slice_crc(built[1023:512], 1),
                                           slice_crc(built[1535:1024], 2),
                                           slice_crc(built[2047:1536], 3) ^ flit_crc_field(built)), 0);
    check("idle flit crc good", flit_crc_good(flit_build_idle()), 1);
    check("idle crc of zero ack fields is K", flit_crc_field(flit_build_idle()), 32'hE55E_964F);
    check("idle crc with ack 5a, the protocol's example", flit_crc_field(flit_set_ack(flit_build_idle(), 8'h5A, 1'b1,
                                                                                      1'b0)), 32'h2C89_FDBC);
    flit = flit_set_ack(flit_build_idle(), 8'd5, 1'b1, 1'b0);
    check("idle crc follows its ack fields", flit_crc_good(flit) && flit_crc_field(flit) != flit_crc(flit_t'(0)), 1);

    // check the training pattern against a running generator
    for (int p = 0; p < PHYS_LANES; p += 13) begin
      for (int index = 2; index < 256; index += 23)
        check($sformatf("prbs lane %0d word %0d", p, index),
              training_byte(p, {8'h3C, 8'(index)}), running_byte(p, index));
    end
    check("marker", training_byte(5, 16'h1200), MARKER_BYTE);
    check("lwc high byte", training_byte(5, 16'h1201), 8'h12);
    check("first pattern byte differs by lane", training_byte(0, 16'h0002) != training_byte(1, 16'h0002), 1);

    // check the remap cases of the lane map rule
    check("identity", position(17, MAP_IDENTITY), 17);
    check("bad {5,6}, lane 4", shift_of(4, 5, 6), 0);
    check("bad {5,6}, lane 5", shift_of(5, 5, 6), (fault == 3) ? 1 : 2);
    check("bad {5,6}, lane 6", shift_of(6, 5, 6), 2);
    check("bad {5,7}, lane 5", shift_of(5, 5, 7), 1);
    check("bad {5,7}, lane 6", shift_of(6, 5, 7), 2);
    check("bad {31,32}, lane 30", shift_of(30, 31, 32), 0);
    check("bad {31,32}, lane 31", position(31, map_from_bad(31, 32)), 33);
    check("bad {32,33}, lane 31", shift_of(31, 32, 33), 0);
    check("bad {5}, lane 31", position(31, map_from_bad(5, 127)), 32);
    check("bad {0,1}, lane 0", position(0, map_from_bad(0, 1)), 2);

    // check that no map sends two lanes to one position or one onto a bad lane
    for (int bad0 = 0; bad0 < HALF_POSITIONS; bad0++) begin
      for (int bad1 = bad0 + 1; bad1 <= HALF_POSITIONS; bad1++) begin
        int used [HALF_POSITIONS];
        int bad_high;
        bad_high = (bad1 == HALF_POSITIONS) ? 127 : bad1;
        foreach (used[q]) used[q] = 0;
        for (int l = 0; l < 32; l++) begin
          int q;
          q = position(l, map_from_bad(bad0, bad_high));
          if (q >= HALF_POSITIONS || q == bad0 || q == bad_high || used[q] != 0) begin
            $display("ref_pkg_test: map {%0d,%0d} lane %0d at position %0d FAILED", bad0, bad_high, l, q);
            failures++;
          end else begin
            used[q] = 1;
          end
        end
      end
    end
    $display("ref_pkg_test: every map of one or two bad positions checked");

    // check mirrored physical lanes of half 1
    check("half 1 lane 0", logical_to_physical(32, MAP_IDENTITY, MAP_IDENTITY), 67);
    check("half 1 {31,32} lane 63", logical_to_physical(63, MAP_IDENTITY, map_from_bad(31, 32)), 34);
    check("half 1 {32,33} lane 63", logical_to_physical(63, MAP_IDENTITY, map_from_bad(32, 33)), 36);
    check("half 0 {5,6} lane 5", logical_to_physical(5, map_from_bad(5, 6), MAP_IDENTITY), 7);

    // check the spare selection rule against the lanes that the maps use
    for (int bad0 = 0; bad0 <= HALF_POSITIONS; bad0++) begin
      for (int bad1 = bad0 + 1; bad1 <= HALF_POSITIONS; bad1++) begin
        half_map_t map;
        logic [3:0] used;
        int physical;
        map = map_from_bad((bad0 == HALF_POSITIONS) ? 127 : bad0, (bad1 == HALF_POSITIONS) ? 127 : bad1);
        used = '0;
        for (int l = 0; l < DATA_LANES; l++) begin
          physical = logical_to_physical(l, map, (fault == 4) ? MAP_IDENTITY : map);
          if (physical >= 32 && physical <= 35)
            used[physical - 32] = 1'b1;
        end
        if (map_spares(map, map) !== used) begin
          $display("ref_pkg_test: spares of map %h FAILED, rule %b, lanes %b", map, map_spares(map, map), used);
          failures++;
        end

        // Check the specification's wording: 32 when good with a bad lane below, 33 when good with both below
        if (map_spares(map, map) !== spare_rule(map, fault == 6)) begin
          $display("ref_pkg_test: spare rule of map %h FAILED, map_spares %b, rule %b", map, map_spares(map, map),
                   spare_rule(map, fault == 6));
          failures++;
        end
      end
    end
    $display("ref_pkg_test: spare selection of every map checked");
    check("spares of {5}", map_spares(map_from_bad(5, 127), MAP_IDENTITY), 4'b0001);
    check("spares of {5,6}", map_spares(map_from_bad(5, 6), MAP_IDENTITY), 4'b0011);
    check("spares of {31,32}", map_spares(map_from_bad(31, 32), MAP_IDENTITY), 4'b0010);
    check("spares of {32,33}", map_spares(map_from_bad(32, 33), MAP_IDENTITY), 4'b0000);
    check("spares of {33}", map_spares(map_from_bad(33, 127), MAP_IDENTITY), 4'b0000);
    check("spares of {32}", map_spares(map_from_bad(32, 127), MAP_IDENTITY), 4'b0000);
    check("spares of half 1 {33}", map_spares(MAP_IDENTITY, map_from_bad(33, 127)), 4'b0000);
    check("spares of half 1 {0,33}", map_spares(MAP_IDENTITY, map_from_bad(0, 33)), 4'b1000);

    // check sideband messages
    begin
      logic [63:0] message;
      sb_message_t fields;
      logic [7:0] crc;
      message = sb_encode(SB_MAP_REQ, 4'd9, SB_DONE, sb_map_payload(1'b1, 2, 1, map_from_bad(3, 9), 16'hBEEF));
      fields = sb_decode(message);
      check("map request opcode and tag", {fields.opcode, fields.tag, fields.status}, {SB_MAP_REQ, 4'd9, SB_DONE});
      check("map request fields", {sb_direction(message), 2'(sb_partition(message)), 1'(sb_half(message))},
            {1'b1, 2'd2, 1'b1});
      check("map request map", sb_map(message), map_from_bad(3, 9));
      check("map request word", sb_word(message), 16'hBEEF);
      crc = '0;
      for (int j = 7; j >= 1; j--)
        for (int k = 7; k >= 0; k--)
          crc = crc8_bit(crc, message[8*j + k]);
      check("sideband crc bytewise", crc, (fault == 5) ? 8'h00 : message[7:0]);
      check("sideband crc good", sb_crc_good(message), 1);
      message[30] = ~message[30];
      check("sideband crc catches a flipped bit", sb_crc_good(message), 0);
      message = sb_encode(SB_PARAM, 4'd0, SB_DONE, sb_param_payload(PROTOCOL_VERSION, 4'd4, 1'b0));
      check("param fields", {sb_version(message), sb_depth(message), sb_seq_lost(message)}, {PROTOCOL_VERSION, 4'd4, 1'b0});
      message = sb_encode(SB_PARAM, 4'd0, SB_DONE, sb_param_payload(PROTOCOL_VERSION, 4'd4, 1'b1));
      check("param sequence lost at message bit 20", {message[20], sb_seq_lost(message)}, 2'b11);
      message = sb_encode(SB_SPARE_ON, 4'd3, SB_DONE, sb_spare_payload(1'b1, 3, 4'b1010));
      check("spare fields", {sb_direction(message), 2'(sb_partition(message)), sb_spares(message)},
            {1'b1, 2'd3, 4'b1010});
      message = sb_encode(SB_MB_DATA, 4'd1, SB_DONE, sb_mb_data_payload(8'd200, 32'hCAFE_F00D));
      check("mailbox fields", {sb_mb_index(message), sb_mb_word(message)}, {8'd200, 32'hCAFE_F00D});
      check("response opcode", sb_encode(SB_RESPONSE | SB_TRAIN, 4'd5, SB_BUSY, '0) >> 48,
            {SB_RESPONSE | SB_TRAIN, 4'd5, SB_BUSY});
    end

    if (failures == 0) begin
      $display("ref_pkg_test: PASS");
    end else begin
      $display("ref_pkg_test: FAIL, %0d failures", failures);
      $error("ref_pkg_test failed");
    end
    $finish;
  end

endmodule
