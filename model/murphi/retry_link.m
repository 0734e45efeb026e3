-- Link retry and lane-map commit

const
  -- retry sizes
  WINDOW: 2;
  SEQS: 4;
  DEPTH: 2;
  LOSSES: 2;
  REPLAYS: 3;
  DATA_SIDES: 1;

  -- Give every flit a model-only identity mod IDS, checked at delivery,
  -- because the sequence number alone wraps too soon to prove order.
  IDS: 8;

  -- commit sizes, in words
  HALVES: 2;
  LAST_WORD: 16;
  LEAD: 8;
  MARGIN: 3;
  LATENCY: 1;
  SB_DEPTH: 2;
  SB_LOSSES: 1;
  ATTEMPTS: 2;
  DEADLINE_ABORT: true;
  HOLD: true;

type
  side_t: 0..1;
  seq_t: 0..SEQS-1;
  id_t: 0..IDS-1;
  count_t: 0..WINDOW;
  fill_t: 0..DEPTH;
  loss_t: 0..LOSSES;
  replay_t: 0..REPLAYS;

  kind_t: enum {IDLE, DATA, BAD};
  flit_t: record
    kind: kind_t;
    seq: seq_t;
    id: id_t;
    ack: seq_t;
    nak: boolean;
    -- Time the hold-off as one round trip with these two model-only bits.
    epoch: boolean;
    echo: boolean;
  end;

  wire_t: record
    count: fill_t;
    item: array [0..DEPTH-1] of flit_t;
  end;

  mode_t: enum {NORMAL, DRAIN, REPLAY};
  tx_t: record
    mode: mode_t;
    next: id_t;
    last: id_t;
    ptr: id_t;
    grants: count_t;
    credits: count_t;
    buffer: array [0..WINDOW-1] of id_t;
    epoch: boolean;
    holdoff: boolean;
    holdoff_ack: id_t;
    replays: replay_t;
  end;

  nak_t: enum {NONE, PENDING, SENT};
  rx_t: record
    expect: id_t;
    nak: nak_t;
    ack_owed: boolean;
    seen_epoch: boolean;
  end;

  -- commit types
  word_t: 0..LAST_WORD;
  switch_t: 0..LAST_WORD+LEAD;
  half_t: 0..HALVES-1;
  map_t: 0..2;
  tag_t: 0..ATTEMPTS*HALVES+1;
  sb_kind_t: enum {MAP_REQ, MAP_RSP, COMMIT_DONE, COMMIT_DONE_RSP};
  status_t: enum {ANSWER_DONE, REFUSED};
  sb_msg_t: record
    kind: sb_kind_t;
    tag: tag_t;
    half: half_t;
    map: map_t;
    switch_word: switch_t;
    status: status_t;
    sent: word_t;
  end;
  sb_wire_t: record
    count: 0..SB_DEPTH;
    item: array [0..SB_DEPTH-1] of sb_msg_t;
  end;
  phase_t: enum {REQUEST, COMMITTED, CONFIRM, DONE, RETRAIN};

  -- word between the far die's grant or replay read and its pins
  pipe_t: enum {EMPTY, NEW, REPLAYED};

  part_t: enum {RETRY_PART, COMMIT_PART};

var
  part: part_t;

  -- retry state
  tx: array [side_t] of tx_t;
  rx: array [side_t] of rx_t;
  wire: array [side_t] of wire_t;
  losses: loss_t;

  -- commit state
  word: word_t;
  phase: phase_t;
  attempts: 0..ATTEMPTS;
  switch_word: switch_t;
  half: half_t;
  tag: tag_t;
  init_map: array [half_t] of map_t;
  init_pending: array [half_t] of map_t;
  far_map: array [half_t] of map_t;
  far_pending: array [half_t] of map_t;
  far_armed: array [half_t] of boolean;
  far_switch: switch_t;
  far_done: boolean;
  far_tag: tag_t;
  far_status: status_t;
  sb: array [side_t] of sb_wire_t;
  sb_losses: 0..SB_LOSSES;

  -- far die's TX data under the commit
  far_latest: switch_t;
  far_hold: boolean;
  pipe: pipe_t;
  owed: boolean;

-- sequence arithmetic
function seq_of(id: id_t): seq_t;
begin
  return id % SEQS;
end;

function id_diff(a: id_t; b: id_t): id_t;
begin
  return (a - b + IDS) % IDS;
end;

function id_add(a: id_t; n: id_t): id_t;
begin
  return (a + n) % IDS;
end;

function unacked(s: side_t): count_t;
begin
  return id_diff(tx[s].next, id_add(tx[s].last, 1));
end;

-- clear dead fields
procedure tidy_tx(s: side_t);
var
  a: id_t;
begin
  for slot: 0..WINDOW-1 do
    a := id_add(tx[s].last, 1);
    if tx[s].mode != REPLAY & !isundefined(tx[s].buffer[slot]) then
      if id_diff(tx[s].buffer[slot], a) >= unacked(s) then
        undefine tx[s].buffer[slot];
      end;
    end;
  end;
  if !tx[s].holdoff then
    undefine tx[s].holdoff_ack;
  end;
end;

procedure push(s: side_t; f: flit_t);
begin
  assert wire[s].count < DEPTH "wire overfilled";
  wire[s].item[wire[s].count] := f;
  wire[s].count := wire[s].count + 1;
end;

procedure pop(s: side_t);
begin
  for i: 0..DEPTH-2 do
    wire[s].item[i] := wire[s].item[i+1];
  end;
  undefine wire[s].item[DEPTH-1];
  wire[s].count := wire[s].count - 1;
end;

-- fill the header from the local receiver
procedure stamp(s: side_t; var f: flit_t; bad: boolean);
begin
  f.epoch := tx[s].epoch;
  if bad then
    f.kind := BAD;
    undefine f.seq;
    undefine f.id;
    undefine f.ack;
    undefine f.nak;
    undefine f.echo;
    losses := losses + 1;
  else
    f.ack := seq_of(id_diff(rx[s].expect, 1));
    f.nak := rx[s].nak = PENDING;
    f.echo := rx[s].seen_epoch;
  end;

  -- a NAK rides in exactly one header, lost or not
  if rx[s].nak = PENDING then
    rx[s].nak := SENT;
  end;

  -- Keep the ACK owed after a lost header, because in the design the very
  -- next word repeats it long before any timer expires.
  if !bad then
    rx[s].ack_owed := false;
  end;
end;

procedure start_replay(s: side_t);
begin
  if tx[s].mode = REPLAY then
    tx[s].ptr := tx[s].next;
  end;
  tx[s].mode := DRAIN;
  tx[s].holdoff := false;
  tidy_tx(s);
end;

procedure error_event(s: side_t);
begin
  if rx[s].nak = NONE then
    rx[s].nak := PENDING;
  end;
end;

-- judge a received word
procedure receive_data(s: side_t; f: flit_t);
var
  d: seq_t;
begin
  rx[s].seen_epoch := f.epoch;
  if f.kind = BAD then
    error_event(s);
  elsif f.kind = DATA then
    d := (f.seq - seq_of(rx[s].expect) + SEQS) % SEQS;
    if d = 0 then
      assert f.id = rx[s].expect "flit delivered out of order or twice";
      rx[s].expect := id_add(rx[s].expect, 1);
      rx[s].ack_owed := true;
      rx[s].nak := NONE;
    elsif d < SEQS / 2 then
      error_event(s);
    end;
  end;
end;

-- take the ACK and NAK of a received word
procedure receive_header(s: side_t; f: flit_t);
var
  d: seq_t;
begin
  if f.kind = BAD then
    return;
  end;

  -- end the hold-off once the far end has seen the replay
  if tx[s].holdoff & f.echo = tx[s].epoch then
    tx[s].holdoff := false;
  end;

  -- apply the ACK
  d := (f.ack - seq_of(tx[s].last) + SEQS) % SEQS;
  assert d <= unacked(s) "ACK outside the window";
  if d > 0 then
    tx[s].last := id_add(tx[s].last, d);
    tx[s].credits := tx[s].credits + d;
    tx[s].replays := 0;
  end;

  -- apply the NAK outside a drain and outside the hold-off of its ACK
  if f.nak & tx[s].mode != DRAIN
     & !(tx[s].holdoff & tx[s].holdoff_ack = tx[s].last & d = 0) then
    start_replay(s);
  end;
  tidy_tx(s);
end;

function wires_empty(): boolean;
begin
  return wire[0].count = 0 & wire[1].count = 0;
end;

-- count the window
function window_ok(s: side_t): boolean;
begin
  return tx[s].credits + tx[s].grants + unacked(s) = WINDOW;
end;

------------------------------------------------------------------------
-- retry rules

ruleset s: side_t do

  rule "grant"
    part = RETRY_PART & s < DATA_SIDES & tx[s].mode = NORMAL & tx[s].credits > 0
  ==>
    tx[s].credits := tx[s].credits - 1;
    tx[s].grants := tx[s].grants + 1;
  end;

  rule "accept"
    part = RETRY_PART & tx[s].grants > 0
  ==>
    assert unacked(s) < WINDOW "65th flit overwrites an unacknowledged entry";
    tx[s].buffer[tx[s].next % WINDOW] := tx[s].next;
    tx[s].next := id_add(tx[s].next, 1);
    tx[s].grants := tx[s].grants - 1;
  end;

  rule "grant unused"
    part = RETRY_PART & tx[s].grants > 0
  ==>
    tx[s].grants := tx[s].grants - 1;
    tx[s].credits := tx[s].credits + 1;
  end;

  ruleset bad: boolean do
    rule "send data"
      part = RETRY_PART & wire[s].count < DEPTH & tx[s].ptr != tx[s].next
      & (!bad | losses < LOSSES)
    ==>
    var
      f: flit_t;
    begin
      f.kind := DATA;
      f.id := tx[s].buffer[tx[s].ptr % WINDOW];
      assert f.id = tx[s].ptr "retry buffer holds the wrong flit";
      f.seq := seq_of(f.id);
      stamp(s, f, bad);
      push(s, f);
      tx[s].ptr := id_add(tx[s].ptr, 1);
      if tx[s].mode = REPLAY & tx[s].ptr = tx[s].next then
        tx[s].mode := NORMAL;
      end;
      tidy_tx(s);
    end;

    rule "send idle"
      part = RETRY_PART & wire[s].count < DEPTH & (!bad | losses < LOSSES)
    ==>
    var
      f: flit_t;
    begin
      f.kind := IDLE;
      undefine f.seq;
      undefine f.id;
      stamp(s, f, bad);
      push(s, f);
    end;
  end;

  rule "receive"
    part = RETRY_PART & wire[1-s].count > 0
  ==>
  var
    f: flit_t;
  begin
    f := wire[1-s].item[0];
    pop(1-s);
    receive_data(s, f);
    receive_header(s, f);
  end;

  rule "drain done"
    part = RETRY_PART & tx[s].mode = DRAIN & tx[s].grants = 0
    & tx[s].ptr = tx[s].next
  ==>
    if unacked(s) = 0 then
      tx[s].mode := NORMAL;
    else
      assert tx[s].replays < REPLAYS "replays without progress reach the retrain limit";
      tx[s].replays := tx[s].replays + 1;
      tx[s].ptr := id_add(tx[s].last, 1);
      tx[s].mode := REPLAY;
      tx[s].epoch := !tx[s].epoch;
      tx[s].holdoff := true;
      tx[s].holdoff_ack := tx[s].last;
    end;
    tidy_tx(s);
  end;

  -- Fire a timer only once every word in flight has landed, because both
  -- timeouts are set well above the round trip.
  rule "replay timer"
    part = RETRY_PART & tx[s].mode = NORMAL & unacked(s) > 0
    & tx[s].ptr = tx[s].next & wires_empty()
    & rx[1-s].nak != PENDING & !rx[1-s].ack_owed
  ==>
    start_replay(s);
  end;

  rule "NAK timer"
    part = RETRY_PART & rx[s].nak = SENT & wires_empty()
    & tx[1-s].mode = NORMAL
  ==>
    rx[s].nak := PENDING;
  end;

end;

------------------------------------------------------------------------
-- commit rules

procedure sb_push(s: side_t; m: sb_msg_t);
begin
  assert sb[s].count < SB_DEPTH "sideband queue overfilled";
  sb[s].item[sb[s].count] := m;
  sb[s].count := sb[s].count + 1;
end;

procedure sb_pop(s: side_t);
begin
  for i: 0..SB_DEPTH-2 do
    sb[s].item[i] := sb[s].item[i+1];
  end;
  undefine sb[s].item[SB_DEPTH-1];
  sb[s].count := sb[s].count - 1;
end;

procedure send_request();
var
  m: sb_msg_t;
begin
  if phase = CONFIRM then
    m.kind := COMMIT_DONE;
    undefine m.half;
    undefine m.map;
  else
    m.kind := MAP_REQ;
    m.half := half;
    m.map := init_pending[half];
  end;
  m.tag := tag;
  m.switch_word := switch_word;
  undefine m.status;
  m.sent := word;
  sb_push(0, m);
end;

procedure next_request(h: half_t);
begin
  half := h;
  tag := tag + 1;
  send_request();
end;

-- Take the link down and stop the check, because training disarms every
-- switch and computes the maps afresh.
procedure retrain();
begin
  phase := RETRAIN;
  undefine switch_word;
  undefine half;
  undefine far_switch;
  undefine far_latest;
  far_hold := false;
  pipe := EMPTY;
  owed := false;
  for s: side_t do
    sb[s].count := 0;
    undefine sb[s].item;
  end;
end;

procedure new_attempt();
begin
  if attempts = ATTEMPTS then
    retrain();
  else
    attempts := attempts + 1;
    switch_word := word + LEAD;
    phase := REQUEST;
    next_request(0);
  end;
end;

-- every message in flight was sent within the latency bound
function in_time(): boolean;
begin
  for s: side_t do
    for i: 0..SB_DEPTH-1 do
      if i < sb[s].count then
        if word + 1 - sb[s].item[i].sent > LATENCY then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- the request in flight, or its answer, is on its way
function covered(): boolean;
begin
  for s: side_t do
    for i: 0..SB_DEPTH-1 do
      if i < sb[s].count then
        if sb[s].item[i].tag = tag then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function maps_differ(): boolean;
begin
  return exists h: half_t do init_map[h] != far_map[h] end;
end;

-- the far die's TX switch happened at this word
function switched_now(): boolean;
begin
  if isundefined(far_latest) then
    return false;
  end;
  return word = far_latest;
end;

-- side 0 commits its RX maps, side 1 switches its TX maps
rule "resend request"
  part = COMMIT_PART & (phase = REQUEST | phase = CONFIRM) & !covered()
  & sb[0].count < SB_DEPTH
==>
  send_request();
end;

ruleset s: side_t do
  ruleset i: 0..SB_DEPTH-1 do
    rule "lose sideband message"
      part = COMMIT_PART & sb_losses < SB_LOSSES & i < sb[s].count
    ==>
      for j: 0..SB_DEPTH-2 do
        if j >= i then
          sb[s].item[j] := sb[s].item[j+1];
        end;
      end;
      undefine sb[s].item[SB_DEPTH-1];
      sb[s].count := sb[s].count - 1;
      sb_losses := sb_losses + 1;
    end;
  end;
end;

procedure release_hold();
begin
  assert !maps_differ() "hold released while the two maps differ";
  far_hold := false;
  undefine far_latest;
end;

rule "far die receives"
  part = COMMIT_PART & sb[0].count > 0 & sb[1].count < SB_DEPTH
==>
var
  m: sb_msg_t;
  reply: sb_msg_t;
begin
  m := sb[0].item[0];
  sb_pop(0);
  assert m.kind = MAP_REQ | m.kind = COMMIT_DONE "far die got an unexpected message";

  reply := m;
  if m.kind = MAP_REQ then
    reply.kind := MAP_RSP;
  else
    reply.kind := COMMIT_DONE_RSP;
  end;
  reply.sent := word;
  if far_done & m.tag = far_tag then
    -- a repeated request gets the same answer and no second effect
    reply.status := far_status;
  elsif m.kind = COMMIT_DONE then
    -- release the hold on the W of the latest TX switch
    if far_hold then
      if m.switch_word = far_latest then
        release_hold();
      end;
    end;
    reply.status := ANSWER_DONE;
  elsif m.switch_word < word + MARGIN then
    reply.status := REFUSED;
  else
    -- arm the half, and move every armed half of the direction to this W
    far_pending[m.half] := m.map;
    far_armed[m.half] := true;
    far_switch := m.switch_word;
    reply.status := ANSWER_DONE;
  end;
  far_done := true;
  far_tag := m.tag;
  far_status := reply.status;
  sb_push(1, reply);
end;

rule "initiator receives"
  part = COMMIT_PART & sb[1].count > 0
==>
var
  m: sb_msg_t;
begin
  m := sb[1].item[0];
  sb_pop(1);
  assert m.kind = MAP_RSP | m.kind = COMMIT_DONE_RSP "initiator got an unexpected message";

  -- an answer to an earlier request is dropped
  if m.kind = COMMIT_DONE_RSP then
    if phase = CONFIRM & m.tag = tag then
      phase := DONE;
      undefine switch_word;
    end;
  elsif phase = REQUEST & m.tag = tag then
    assert m.half = half & m.switch_word = switch_word "answer does not match its request";
    if m.status = ANSWER_DONE & word + MARGIN <= switch_word then
      if half = HALVES - 1 then
        phase := COMMITTED;
        undefine half;
      else
        next_request(half + 1);
      end;
    else
      new_attempt();
    end;
  end;
end;

-- load a new flit or a replayed one outside the hold
ruleset replay: boolean do
  rule "grant or replay read"
    part = COMMIT_PART & phase != RETRAIN & pipe = EMPTY & !far_hold
    & (!replay | owed)
  ==>
    if replay then
      pipe := REPLAYED;
    else
      pipe := NEW;
    end;
  end;
end;

-- Fire the hold timeout only at the last word, because 8,192 cycles are
-- longer than every commit that the model can run.
rule "hold timeout"
  part = COMMIT_PART & phase != RETRAIN & far_hold & word = LAST_WORD
==>
  retrain();
end;

-- The last word stands for every later word, so words go on at it.
rule "next word"
  part = COMMIT_PART & phase != RETRAIN & in_time()
==>
  if word < LAST_WORD then
    word := word + 1;
  end;

  -- switch the RX maps at W and confirm to the far die
  if phase = COMMITTED & word = switch_word then
    for h: half_t do
      init_map[h] := init_pending[h];
    end;
    phase := CONFIRM;
    tag := tag + 1;
    if sb[0].count < SB_DEPTH then
      send_request();
    end;
  end;
  -- switch the far TX maps at W and hold the far transmitter
  if !isundefined(far_switch) then
    if word = far_switch then
      for h: half_t do
        if far_armed[h] then
          far_map[h] := far_pending[h];
          far_armed[h] := false;
          undefine far_pending[h];
        end;
      end;
      far_latest := far_switch;
      far_hold := HOLD;
      undefine far_switch;
    end;
  end;

  -- Let a flit that was past its grant at the switch cross with differing
  -- maps, because it fails its CRC there and waits for a replay.
  if pipe != EMPTY then
    if maps_differ() then
      assert switched_now() "data word sent with a map that the far end does not use";
      owed := true;
    elsif pipe = REPLAYED then
      owed := false;
    end;
    pipe := EMPTY;
  end;
  if !far_hold then
    undefine far_latest;
  end;

  -- give the attempt up once the answers can no longer be in time
  if DEADLINE_ABORT & phase = REQUEST & word + MARGIN > switch_word then
    new_attempt();
  end;
end;

------------------------------------------------------------------------
-- start states

startstate "retry"
  part := RETRY_PART;
  losses := 0;
  for s: side_t do
    tx[s].mode := NORMAL;
    tx[s].next := 0;
    tx[s].last := IDS - 1;
    tx[s].ptr := 0;
    tx[s].grants := 0;
    tx[s].credits := WINDOW;
    tx[s].epoch := false;
    tx[s].holdoff := false;
    tx[s].replays := 0;
    undefine tx[s].buffer;
    undefine tx[s].holdoff_ack;
    rx[s].expect := 0;
    rx[s].nak := NONE;
    rx[s].ack_owed := false;
    rx[s].seen_epoch := false;
    wire[s].count := 0;
    undefine wire[s].item;
  end;
end;

startstate "commit"
  part := COMMIT_PART;
  word := 0;
  attempts := 0;
  tag := 0;
  sb_losses := 0;
  far_done := false;
  undefine far_tag;
  undefine far_status;
  undefine far_switch;
  undefine far_latest;
  far_hold := false;
  pipe := EMPTY;
  owed := false;
  for h: half_t do
    init_map[h] := 0;
    init_pending[h] := 1;
    far_map[h] := 0;
    far_armed[h] := false;
    undefine far_pending[h];
  end;
  for s: side_t do
    sb[s].count := 0;
    undefine sb[s].item;
  end;
  new_attempt();
end;

------------------------------------------------------------------------
-- properties

invariant "window never overwritten"
  part = RETRY_PART ->
  forall s: side_t do window_ok(s) & unacked(s) <= WINDOW end;

-- Keep the deadline rule's own promise, because under the hold a split
-- switch no longer shows as a data error.
invariant "one lost message never splits the switch"
  part = COMMIT_PART & phase != RETRAIN & sb_losses <= 1 -> !maps_differ();

invariant "a confirmed commit leaves no hold"
  part = COMMIT_PART & phase = DONE -> !far_hold;

liveness "every accepted flit is acknowledged"
  part = COMMIT_PART |
  forall s: side_t do unacked(s) = 0 & tx[s].mode = NORMAL end;

liveness "a flit lost at the switch is replayed"
  part = RETRY_PART | !owed;
