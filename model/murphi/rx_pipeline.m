-- Receive check and transmit credit pipelines

const
  -- sizes
  SEQS: 4;
  WINDOW: 3;

  -- TX schedule, in cycles
  PERIOD: 17;
  DRAIN_CYCLES: 6;
  GRANT_TO_PINS: 8;
  READ_TO_PINS: 3;
  ACCEPT_AT: 6;
  RESOLVE_AT: 4;
  WRITE_AT: 2;

type
  seq_t: 0..SEQS-1;
  part_t: enum {RX_PART, TX_PART};

  -- R4 word seen by the top
  word_t: enum {GAP, IDLE, DATA, BAD};
  r5_t: record
    valid: boolean;
    crc_ok: boolean;
    data: boolean;
    match_e: boolean;
    match_e1: boolean;
    ahead_e: boolean;
    ahead_e1: boolean;
    ref_deliver: boolean;
    ref_error: boolean;
  end;

  -- TX pin pipeline, indexed by cycles to the pins
  slot_t: enum {EMPTY, GRANT, NEW, UNUSED, REPLAY};
  lane_index_t: 0..GRANT_TO_PINS-1;
  count_t: 0..WINDOW;
  mode_t: enum {NORMAL, DRAIN, REPLAY_RUN};

var
  part: part_t;

  -- RX state
  expect: seq_t;
  ref_expect: seq_t;
  r5: r5_t;
  r6_deliver: boolean;
  r6_error: boolean;

  -- TX state
  cycle: 0..PERIOD-1;
  lane: array [lane_index_t] of slot_t;
  credits: count_t;
  unacked: count_t;
  sent: count_t;
  mode: mode_t;
  drain: 0..DRAIN_CYCLES;
  reads: count_t;

function ahead(s: seq_t; e: seq_t): boolean;
var
  d: seq_t;
begin
  d := (s - e + SEQS) % SEQS;
  return d >= 1 & d < SEQS / 2;
end;

------------------------------------------------------------------------
-- RX: one rule per clock cycle, with the word that R4 holds

ruleset word: word_t do
  ruleset s: seq_t do
    rule "rx cycle"
      part = RX_PART & (word = DATA | s = 0)
    ==>
    var
      deliver: boolean;
      event: boolean;
      next: r5_t;
    begin
      -- R6 from the R5 register
      if r5.valid then
        if r6_deliver then
          deliver := r5.crc_ok & r5.data & r5.match_e1;
          event := !r5.crc_ok | (r5.data & r5.ahead_e1);
        else
          deliver := r5.crc_ok & r5.data & r5.match_e;
          event := !r5.crc_ok | (r5.data & r5.ahead_e);
        end;
        assert deliver = r5.ref_deliver "delivery differs from the in-order rule";
        assert event = r5.ref_error "error event differs from the in-order rule";
      else
        deliver := false;
        event := false;
      end;

      -- R5 from the R4 word and this cycle's E
      next.valid := word != GAP;
      next.crc_ok := word = IDLE | word = DATA;
      next.data := word = DATA;
      if word = DATA then
        next.match_e := s = expect;
        next.match_e1 := s = (expect + 1) % SEQS;
        next.ahead_e := ahead(s, expect);
        next.ahead_e1 := ahead(s, (expect + 1) % SEQS);
      else
        undefine next.match_e;
        undefine next.match_e1;
        undefine next.ahead_e;
        undefine next.ahead_e1;
      end;

      -- reference: judge the word in arrival order against its own E
      next.ref_deliver := word = DATA & s = ref_expect;
      next.ref_error := word = BAD | (word = DATA & ahead(s, ref_expect));
      if next.ref_deliver then
        ref_expect := (ref_expect + 1) % SEQS;
      end;
      if !next.valid then
        undefine next;
        next.valid := false;
      end;

      -- registers
      if deliver then
        expect := (expect + 1) % SEQS;
      end;
      r5 := next;
      r6_deliver := deliver;
      r6_error := event;
    end;
  end;
end;

------------------------------------------------------------------------
-- TX: credits, grants, drain and replay reads, one rule per cycle

function word_slot(c: 0..PERIOD-1; ahead_by: 0..GRANT_TO_PINS): boolean;
begin
  return (c + ahead_by) % PERIOD != PERIOD - 1;
end;

function open_grants(): count_t;
var
  n: 0..GRANT_TO_PINS+1;
begin
  n := 0;
  for i: lane_index_t do
    if i >= RESOLVE_AT & (lane[i] = GRANT | lane[i] = NEW | lane[i] = UNUSED) then
      n := n + 1;
    end;
  end;
  return n;
end;

function accepted_unacked(): 0..GRANT_TO_PINS+WINDOW;
var
  n: 0..GRANT_TO_PINS+WINDOW;
begin
  n := unacked;
  for i: lane_index_t do
    if i >= RESOLVE_AT & lane[i] = NEW then
      n := n + 1;
    end;
  end;
  return n;
end;

ruleset fabric_valid: boolean do
  ruleset nak: boolean do
    ruleset acked: count_t do
      rule "tx cycle"
        part = TX_PART & acked <= sent & (!nak | mode != DRAIN)
      ==>
      var
        grant: boolean;
        read: boolean;
      begin
        -- send what reaches the pins
        if !word_slot(cycle, 0) then
          assert lane[0] = EMPTY | lane[0] = UNUSED "flit lands on the gap";
        end;
        if lane[0] = NEW then
          sent := sent + 1;
        end;

        -- fabric accept two cycles after the grant
        if lane[ACCEPT_AT] = GRANT then
          lane[ACCEPT_AT] := fabric_valid ? NEW : UNUSED;
        end;

        -- top sees the accept, or returns the credit
        if lane[RESOLVE_AT] = UNUSED then
          credits := credits + 1;
        elsif lane[RESOLVE_AT] = NEW then
          unacked := unacked + 1;
        end;

        -- ACKs return credits
        assert acked <= unacked "ACK covers a flit the top has not counted";
        unacked := unacked - acked;
        sent := sent - acked;
        credits := credits + acked;

        -- replay control
        grant := false;
        read := false;
        if nak then
          mode := DRAIN;
          drain := DRAIN_CYCLES;
          undefine reads;
          -- a grant in the cycle of the start still counts
          grant := credits > 0 & word_slot(cycle, GRANT_TO_PINS);
        elsif mode = DRAIN then
          drain := drain - 1;
          if drain = 0 then
            for i: lane_index_t do
              assert i <= RESOLVE_AT | lane[i] = EMPTY "drain ends before the range is known";
            end;
            if unacked = 0 then
              mode := NORMAL;
            else
              mode := REPLAY_RUN;
              reads := unacked;
            end;
            undefine drain;
          end;
        elsif mode = REPLAY_RUN then
          if word_slot(cycle, READ_TO_PINS) then
            for i: lane_index_t do
              assert i < WRITE_AT + 1 | lane[i] != NEW "replay read before its write";
            end;
            read := true;
            reads := reads - 1;
            if reads = 0 then
              mode := NORMAL;
              undefine reads;
            end;
          end;
        else
          grant := credits > 0 & word_slot(cycle, GRANT_TO_PINS);
        end;

        -- advance one cycle
        for i: 0..GRANT_TO_PINS-2 do
          lane[i] := lane[i+1];
        end;
        lane[GRANT_TO_PINS-1] := EMPTY;
        if grant then
          credits := credits - 1;
          lane[GRANT_TO_PINS-1] := GRANT;
        end;
        if read then
          assert lane[READ_TO_PINS-1] != NEW "replayed and new flit in one slot";
          lane[READ_TO_PINS-1] := REPLAY;
        end;
        cycle := (cycle + 1) % PERIOD;
      end;
    end;
  end;
end;

------------------------------------------------------------------------
-- start states

startstate "rx"
  part := RX_PART;
  expect := 0;
  ref_expect := 0;
  undefine r5;
  r5.valid := false;
  r6_deliver := false;
  r6_error := false;
end;

startstate "tx"
  part := TX_PART;
  cycle := 0;
  for i: lane_index_t do
    lane[i] := EMPTY;
  end;
  credits := WINDOW;
  unacked := 0;
  sent := 0;
  mode := NORMAL;
  undefine drain;
  undefine reads;
end;

------------------------------------------------------------------------
-- properties

invariant "E follows the in-order rule"
  part = RX_PART & !r5.valid -> expect = ref_expect;

invariant "credits stay within the window"
  part = TX_PART -> credits + open_grants() + unacked = WINDOW;

invariant "no 65th flit"
  part = TX_PART -> accepted_unacked() <= WINDOW;
