-- Link protocol model

const
  VC_COUNT: 2;
  PACKET_FLITS: 2;
  PACKET_COUNT: 1;
  VC_RESERVE: 1;
  POOL_SIZE: 1;
  BUFFER_DEPTH: VC_COUNT * VC_RESERVE + POOL_SIZE;
  REPLAY_DEPTH: 2;
  SEQ_MOD: 2 * REPLAY_DEPTH;
  COUNT_MOD: 16;
  RESTART_LIMIT: 1;
  START_COUNT: 2;
  -- false: DRAIN also goes up on a good restart=0 word, as first planned
  MENDED_DRAIN: true;

type
  Side: enum { NODE_A, NODE_B };
  Vc: scalarset(VC_COUNT);
  Seq: 0..SEQ_MOD-1;
  Count: 0..COUNT_MOD-1;
  PacketId: 0..PACKET_COUNT;
  FlitIndex: 0..PACKET_FLITS-1;
  ReplayCount: 0..REPLAY_DEPTH;
  Occupancy: 0..BUFFER_DEPTH;
  LinkState: enum { RESET, REQUEST, ECHO, DRAIN, UP };
  ForwardKind: enum { FORWARD_NONE, FORWARD_BAD, FORWARD_IDLE, FORWARD_FLIT };

  Flit: record
    vc: Vc;
    packet: PacketId;
    index: FlitIndex;
  end;

  ForwardWord: record
    kind: ForwardKind;
    seq: Seq;
    flit: Flit;
  end;

  -- restart words use nak as final and the low ack bit as drain
  ReverseWord: record
    good: boolean;
    restart: boolean;
    nak: boolean;
    drain: boolean;
    ack: Seq;
    count: array[Vc] of Count;
  end;

  -- Words that one end sends in one cycle travel together. The ghost tags
  -- stand for the restart hold timer: last marks the last slot sent before a
  -- round start, behind a slot sent before its sender took the newest slot
  -- from the other end, stale a slot sent before its sender took a last slot.
  -- A slot whose reverse word was lost still counts as taken, so a hold can
  -- run out before the neighbor has seen a good word of the new round.
  Slot: record
    full: boolean;
    last: boolean;
    behind: boolean;
    stale: boolean;
    forward: ForwardWord;
    reverse: ReverseWord;
  end;

  -- early: granted while the allocator saw the link up
  GrantedFlit: record
    full: boolean;
    flit: Flit;
    early: boolean;
  end;

  CreditEvent: record
    full: boolean;
    up: boolean;
    valid: boolean;
    restart: boolean;
    count: array[Vc] of Count;
  end;

var
  -- restart state machines and wires
  state: array[Side] of LinkState;
  anchored: array[Side] of boolean;
  fresh: array[Side] of boolean;
  enable: array[Side] of boolean;
  wire: array[Side] of Slot;
  restarts: 0..RESTART_LIMIT;

  -- node A source and allocator
  source_packet: array[Vc] of PacketId;
  source_index: array[Vc] of FlitIndex;
  reserved: array[Vc] of Count;
  read_mirror: array[Vc] of Count;
  view_up: boolean;
  tx_space: ReplayCount;
  crossbar: GrantedFlit;
  credit: CreditEvent;

  -- node A link_tx
  replay: array[Seq] of Flit;
  oldest: Seq;
  queued: ReplayCount;
  sent: ReplayCount;
  send: ReplayCount;
  nak_armed: boolean;
  tx_open: array[Vc] of boolean;
  discard: array[Vc] of boolean;

  -- node B link_rx and input buffer
  expected: Seq;
  drop: boolean;
  rx_open: array[Vc] of boolean;
  occupancy: array[Vc] of Occupancy;
  write_count: array[Vc] of Count;
  read_count: array[Vc] of Count;

  -- node B delivery checker
  next_packet: array[Vc] of PacketId;
  current_packet: array[Vc] of PacketId;
  next_index: array[Vc] of FlitIndex;
  synced: array[Vc] of boolean;

-- modular distance
function distance(low: Count; high: Count): Count;
begin
  return (high + COUNT_MOD - low) % COUNT_MOD;
end;

function seq_distance(low: Seq; high: Seq): Seq;
begin
  return (high + SEQ_MOD - low) % SEQ_MOD;
end;

-- restart word fields
function completion_done(side: Side): boolean;
begin
  if side = NODE_B then
    return forall v: Vc do !rx_open[v] end;
  end;
  return true;
end;

function final_out(side: Side): boolean;
begin
  return state[side] != RESET & anchored[side] & completion_done(side);
end;

function other(side: Side): Side;
begin
  if side = NODE_A then
    return NODE_B;
  end;
  return NODE_A;
end;

-- restart hold: every word sent before the round start has had its answer
function flushed(side: Side): boolean;
begin
  return !(wire[side].full & wire[side].last) & !(wire[other(side)].full & wire[other(side)].stale);
end;

-- and every head granted while the allocator saw the link up has reached link_tx
function hold_done(side: Side): boolean;
begin
  if side = NODE_A then
    return flushed(side) & !view_up & !(crossbar.full & crossbar.early);
  end;
  return flushed(side);
end;

procedure start_round(side: Side);
begin
  anchored[side] := false;
  if wire[side].full then
    wire[side].last := true;
    if wire[other(side)].full then
      wire[other(side)].stale := true;
    end;
  elsif wire[other(side)].full & wire[other(side)].behind then
    wire[other(side)].stale := true;
  end;
end;

-- shared pool rule on the mirror
function mirror_occupancy(v: Vc): Count;
begin
  return distance(read_mirror[v], reserved[v]);
end;

function over_reserve(n: 0..2 * COUNT_MOD): 0..2 * COUNT_MOD;
begin
  if n > VC_RESERVE then
    return n - VC_RESERVE;
  end;
  return 0;
end;

function pool_allows(v: Vc; length: 0..COUNT_MOD): boolean;
var
  pool_use: 0..4 * COUNT_MOD * VC_COUNT;
begin
  pool_use := 0;
  for u: Vc do
    pool_use := pool_use + over_reserve(mirror_occupancy(u));
  end;
  if mirror_occupancy(v) + length <= VC_RESERVE then
    return true;
  end;
  return pool_use + over_reserve(mirror_occupancy(v) + length) - over_reserve(mirror_occupancy(v)) <= POOL_SIZE;
end;

-- clear link state on leaving UP
procedure clear_transmit();
begin
  tx_space := tx_space + queued;
  queued := 0;
  sent := 0;
  send := 0;
  oldest := 0;
  nak_armed := true;
  for v: Vc do
    if tx_open[v] then
      discard[v] := true;
    end;
    tx_open[v] := false;
  end;
  undefine replay;
end;

procedure clear_receive();
begin
  expected := 0;
  drop := false;
  for v: Vc do
    synced[v] := false;
  end;
end;

procedure leave_up(side: Side; target: LinkState);
begin
  state[side] := target;
  fresh[side] := false;
  start_round(side);
  if side = NODE_A then
    clear_transmit();
  else
    clear_receive();
  end;
end;

-- input buffer write at node B
procedure write_buffer(v: Vc);
var
  total: 0..BUFFER_DEPTH * 2;
  pool_use: 0..BUFFER_DEPTH * 2;
begin
  occupancy[v] := occupancy[v] + 1;
  write_count[v] := (write_count[v] + 1) % COUNT_MOD;
  total := 0;
  pool_use := 0;
  for u: Vc do
    total := total + occupancy[u];
    pool_use := pool_use + over_reserve(occupancy[u]);
  end;
  assert total <= BUFFER_DEPTH "input buffer overfilled";
  assert pool_use <= POOL_SIZE "shared pool overfilled";
end;

-- check an accepted flit against the source order
procedure accept_flit(flit: Flit);
var
  v: Vc;
begin
  v := flit.vc;
  if flit.index = 0 then
    assert !rx_open[v] "head inside an open packet";
    if synced[v] then
      assert flit.packet = next_packet[v] "packet lost, duplicated or reordered";
    else
      assert flit.packet >= next_packet[v] "stale packet delivered again";
    end;
    synced[v] := true;
    current_packet[v] := flit.packet;
  else
    assert rx_open[v] "body flit outside a packet";
    assert flit.packet = current_packet[v] & flit.index = next_index[v] "flit out of order";
  end;
  write_buffer(v);
  if flit.index = PACKET_FLITS - 1 then
    rx_open[v] := false;
    next_packet[v] := flit.packet + 1;
    undefine current_packet[v];
    undefine next_index[v];
  else
    rx_open[v] := true;
    next_index[v] := flit.index + 1;
  end;
end;

-- link_rx at node B
procedure receive_forward(word: ForwardWord);
begin
  switch word.kind
  case FORWARD_NONE:
  case FORWARD_BAD:
    drop := true;
  case FORWARD_IDLE:
  case FORWARD_FLIT:
    if state[NODE_B] = UP then
      if word.seq = expected then
        accept_flit(word.flit);
        expected := (expected + 1) % SEQ_MOD;
        drop := false;
      else
        drop := true;
      end;
    end;
  end;
end;

-- restart state machine on a good reverse word
procedure restart_step(side: Side; word: ReverseWord; stale: boolean);
begin
  if word.restart & !stale & flushed(side) & state[side] != UP then
    anchored[side] := true;
  end;
  switch state[side]
  case RESET:
  case REQUEST, ECHO:
    if word.restart & word.nak & final_out(side) then
      state[side] := DRAIN;
    end;
  case DRAIN:
    if MENDED_DRAIN then
      if word.restart & word.drain & hold_done(side) then
        state[side] := UP;
        fresh[side] := false;
      elsif !word.restart | !word.nak then
        state[side] := REQUEST;
      end;
    elsif (!word.restart | word.drain) & hold_done(side) then
      state[side] := UP;
      fresh[side] := !word.restart;
    elsif word.restart & !word.nak then
      state[side] := REQUEST;
    end;
  case UP:
    if !word.restart then
      fresh[side] := true;
    elsif !word.drain then
      leave_up(side, ECHO);
    end;
  end;
end;

-- acknowledgement and go-back-N at node A
procedure acknowledge(word: ReverseWord);
var
  advance: Seq;
begin
  advance := seq_distance(oldest, word.ack);
  assert advance <= sent "acknowledgement outside the window";
  tx_space := tx_space + advance;
  queued := queued - advance;
  sent := sent - advance;
  if send > advance then
    send := send - advance;
  else
    send := 0;
  end;
  for i: Seq do
    if seq_distance(oldest, i) < advance then
      undefine replay[i];
    end;
  end;
  oldest := word.ack;
  if advance > 0 then
    nak_armed := true;
  end;
  if word.nak & nak_armed then
    send := 0;
    nak_armed := false;
  elsif !word.nak then
    nak_armed := true;
  end;
end;

procedure receive_reverse(word: ReverseWord; stale: boolean);
var
  was_up: boolean;
  link_up: boolean;
begin
  was_up := state[NODE_A] = UP;
  if word.good then
    restart_step(NODE_A, word, stale);
    if was_up & state[NODE_A] = UP & !word.restart then
      acknowledge(word);
    end;
  end;
  link_up := state[NODE_A] = UP & fresh[NODE_A];
  if word.good | view_up != link_up then
    credit.full := true;
    credit.up := link_up;
    credit.valid := word.good & !(was_up & word.restart & word.drain);
    if credit.valid then
      credit.restart := word.restart;
      credit.count := word.count;
    end;
  end;
end;

procedure reset_allocator();
begin
  view_up := false;
  tx_space := REPLAY_DEPTH;
  crossbar.full := false;
  undefine crossbar.flit;
  undefine crossbar.early;
  credit.full := false;
  undefine credit.up;
  undefine credit.valid;
  undefine credit.restart;
  undefine credit.count;
  for v: Vc do
    reserved[v] := 0;
    read_mirror[v] := 0;
    if source_index[v] != 0 then
      source_packet[v] := source_packet[v] + 1;
      source_index[v] := 0;
    end;
  end;
end;

procedure reset_transmit();
begin
  oldest := 0;
  queued := 0;
  sent := 0;
  send := 0;
  nak_armed := true;
  undefine replay;
  for v: Vc do
    tx_open[v] := false;
    discard[v] := false;
  end;
end;

procedure reset_receive();
begin
  expected := 0;
  drop := false;
  for v: Vc do
    rx_open[v] := false;
    occupancy[v] := 0;
    write_count[v] := 0;
    read_count[v] := 0;
    synced[v] := false;
    undefine current_packet[v];
    undefine next_index[v];
  end;
end;

startstate "both ends in RESET after earlier traffic"
begin
  for side: Side do
    state[side] := RESET;
    anchored[side] := false;
    fresh[side] := false;
    enable[side] := false;
    wire[side].full := false;
    undefine wire[side].last;
    undefine wire[side].behind;
    undefine wire[side].stale;
    undefine wire[side].forward;
    undefine wire[side].reverse;
  end;
  restarts := 0;
  for v: Vc do
    source_packet[v] := 0;
    source_index[v] := 0;
    next_packet[v] := 0;
  end;
  reset_allocator();
  reset_transmit();
  reset_receive();

  -- Start the counts of both ends from earlier traffic, so that a core reset
  -- moves B's counts. Counts that start at 0 hide a mirror left from an
  -- earlier round of the neighbor.
  for v: Vc do
    reserved[v] := START_COUNT;
    read_mirror[v] := START_COUNT;
    write_count[v] := START_COUNT;
    read_count[v] := START_COUNT;
  end;
end;

-- software and resets
ruleset side: Side do
  rule "route enable"
    !enable[side]
  ==>
  begin
    enable[side] := true;
    state[side] := REQUEST;
  end;

  rule "route disable"
    enable[side] & side = NODE_B & restarts < RESTART_LIMIT
  ==>
  begin
    restarts := restarts + 1;
    enable[side] := false;
    if state[side] = UP then
      leave_up(side, RESET);
    else
      state[side] := RESET;
      start_round(side);
    end;
  end;
end;

rule "core reset of node A"
  state[NODE_A] != RESET & restarts < RESTART_LIMIT
==>
begin
  restarts := restarts + 1;
  state[NODE_A] := RESET;
  fresh[NODE_A] := false;
  start_round(NODE_A);
  enable[NODE_A] := false;
  reset_allocator();
  reset_transmit();
end;

rule "core reset of node B"
  state[NODE_B] != RESET & restarts < RESTART_LIMIT
==>
begin
  restarts := restarts + 1;
  state[NODE_B] := RESET;
  fresh[NODE_B] := false;
  start_round(NODE_B);
  enable[NODE_B] := false;
  reset_receive();
end;

-- allocator at node A
ruleset v: Vc do
  rule "grant head"
    source_packet[v] < PACKET_COUNT & source_index[v] = 0 & view_up & tx_space > 0
    & !crossbar.full & pool_allows(v, PACKET_FLITS)
  ==>
  begin
    reserved[v] := (reserved[v] + PACKET_FLITS) % COUNT_MOD;
    tx_space := tx_space - 1;
    crossbar.full := true;
    crossbar.flit.vc := v;
    crossbar.flit.packet := source_packet[v];
    crossbar.flit.index := 0;
    crossbar.early := view_up;
    source_index[v] := 1;
  end;

  rule "grant body"
    source_index[v] != 0 & tx_space > 0 & !crossbar.full
  ==>
  begin
    tx_space := tx_space - 1;
    crossbar.full := true;
    crossbar.flit.vc := v;
    crossbar.flit.packet := source_packet[v];
    crossbar.flit.index := source_index[v];
    crossbar.early := view_up;
    if source_index[v] = PACKET_FLITS - 1 then
      source_index[v] := 0;
      source_packet[v] := source_packet[v] + 1;
    else
      source_index[v] := source_index[v] + 1;
    end;
  end;
end;

rule "crossbar delivers to link_tx"
  crossbar.full
==>
var
  flit: Flit;
  tail: boolean;
begin
  flit := crossbar.flit;
  crossbar.full := false;
  undefine crossbar.flit;
  undefine crossbar.early;
  tail := flit.index = PACKET_FLITS - 1;
  if state[NODE_A] != UP | discard[flit.vc] then
    tx_space := tx_space + 1;
    discard[flit.vc] := !tail;
  else
    assert queued < REPLAY_DEPTH "transmit queue overflow";
    replay[(oldest + queued) % SEQ_MOD] := flit;
    queued := queued + 1;
    tx_open[flit.vc] := !tail;
  end;
end;

rule "allocator takes credit event"
  credit.full
==>
begin
  view_up := credit.up;
  if !view_up then
    undefine read_mirror;
  end;
  if credit.valid then
    for v: Vc do
      if credit.restart then
        reserved[v] := credit.count[v];
      else
        read_mirror[v] := credit.count[v];
      end;
    end;
  end;
  credit.full := false;
  undefine credit.up;
  undefine credit.valid;
  undefine credit.restart;
  undefine credit.count;
end;

-- link_tx at node A
-- the timeout is longer than a round trip
rule "replay timeout"
  state[NODE_A] = UP & sent > 0 & send != 0 & !wire[NODE_A].full & !wire[NODE_B].full
==>
begin
  send := 0;
end;

rule "node A sends"
  !wire[NODE_A].full
==>
var
  slot: Slot;
begin
  slot.full := true;
  slot.last := false;
  slot.behind := false;
  slot.stale := wire[NODE_B].full & wire[NODE_B].last;
  if state[NODE_A] = UP & send < queued then
    slot.forward.kind := FORWARD_FLIT;
    slot.forward.seq := (oldest + send) % SEQ_MOD;
    slot.forward.flit := replay[(oldest + send) % SEQ_MOD];
    send := send + 1;
    if send > sent then
      sent := send;
    end;
  else
    slot.forward.kind := FORWARD_IDLE;
    undefine slot.forward.seq;
    undefine slot.forward.flit;
  end;
  slot.reverse.good := true;
  slot.reverse.restart := state[NODE_A] != UP;
  if slot.reverse.restart then
    slot.reverse.nak := final_out(NODE_A);
    slot.reverse.drain := state[NODE_A] = DRAIN;
  else
    slot.reverse.nak := false;
    undefine slot.reverse.drain;
  end;
  undefine slot.reverse.ack;
  undefine slot.reverse.count;
  wire[NODE_A] := slot;
end;

rule "node B sends"
  !wire[NODE_B].full
==>
var
  slot: Slot;
begin
  slot.full := true;
  slot.last := false;
  slot.behind := false;
  slot.stale := wire[NODE_A].full & wire[NODE_A].last;
  slot.forward.kind := FORWARD_IDLE;
  undefine slot.forward.seq;
  undefine slot.forward.flit;
  slot.reverse.good := true;
  slot.reverse.restart := state[NODE_B] != UP;
  if slot.reverse.restart then
    slot.reverse.nak := final_out(NODE_B);
    slot.reverse.drain := state[NODE_B] = DRAIN;
    undefine slot.reverse.ack;
    slot.reverse.count := write_count;
  else
    slot.reverse.nak := drop;
    undefine slot.reverse.drain;
    slot.reverse.ack := expected;
    slot.reverse.count := read_count;
  end;
  wire[NODE_B] := slot;
end;

-- link errors
rule "forward word fails CRC"
  wire[NODE_A].full & wire[NODE_A].forward.kind = FORWARD_FLIT
==>
begin
  wire[NODE_A].forward.kind := FORWARD_BAD;
  undefine wire[NODE_A].forward.seq;
  undefine wire[NODE_A].forward.flit;
end;

rule "forward word lost"
  wire[NODE_A].full & wire[NODE_A].forward.kind = FORWARD_FLIT
==>
begin
  wire[NODE_A].forward.kind := FORWARD_NONE;
  undefine wire[NODE_A].forward.seq;
  undefine wire[NODE_A].forward.flit;
end;

ruleset side: Side do
  rule "reverse word fails CRC or is lost"
    wire[side].full & wire[side].reverse.good
  ==>
  begin
    wire[side].reverse.good := false;
    undefine wire[side].reverse.restart;
    undefine wire[side].reverse.nak;
    undefine wire[side].reverse.drain;
    undefine wire[side].reverse.ack;
    undefine wire[side].reverse.count;
  end;
end;

-- arrival: forward half sees the state of the cycle
rule "node B receives"
  wire[NODE_A].full
==>
var
  slot: Slot;
begin
  slot := wire[NODE_A];
  wire[NODE_A].full := false;
  undefine wire[NODE_A].last;
  undefine wire[NODE_A].behind;
  undefine wire[NODE_A].stale;
  undefine wire[NODE_A].forward;
  undefine wire[NODE_A].reverse;
  if wire[NODE_B].full then
    wire[NODE_B].behind := true;
    if slot.last then
      wire[NODE_B].stale := true;
    end;
  end;
  receive_forward(slot.forward);
  if slot.reverse.good then
    restart_step(NODE_B, slot.reverse, slot.stale);
  end;
end;

rule "node A receives"
  wire[NODE_B].full & !credit.full
==>
var
  slot: Slot;
begin
  slot := wire[NODE_B];
  wire[NODE_B].full := false;
  undefine wire[NODE_B].last;
  undefine wire[NODE_B].behind;
  undefine wire[NODE_B].stale;
  undefine wire[NODE_B].forward;
  undefine wire[NODE_B].reverse;
  if wire[NODE_A].full then
    wire[NODE_A].behind := true;
    if slot.last then
      wire[NODE_A].stale := true;
    end;
  end;
  receive_reverse(slot.reverse, slot.stale);
end;

-- node B completion and buffer reads
ruleset v: Vc do
  rule "poisoned completion"
    state[NODE_B] != UP & rx_open[v]
  ==>
  begin
    write_buffer(v);
    rx_open[v] := false;
    next_packet[v] := current_packet[v] + 1;
    undefine current_packet[v];
    undefine next_index[v];
  end;

  rule "buffer read"
    occupancy[v] > 0
  ==>
  begin
    occupancy[v] := occupancy[v] - 1;
    read_count[v] := (read_count[v] + 1) % COUNT_MOD;
  end;
end;

-- flits that A has reserved on v and B has not yet written
function owed(v: Vc): 0..COUNT_MOD;
var
  count: 0..COUNT_MOD;
  seq: Seq;
begin
  count := 0;
  if !discard[v] then
    if source_index[v] != 0 then
      count := count + PACKET_FLITS - source_index[v];
    end;
    if crossbar.full then
      if crossbar.flit.vc = v then
        count := count + 1;
      end;
    end;
  end;
  for i: 0..REPLAY_DEPTH-1 do
    if i < queued then
      seq := (oldest + i) % SEQ_MOD;
      if i >= seq_distance(oldest, expected) & replay[seq].vc = v then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "mirror never under-estimates"
  (view_up & state[NODE_A] = UP & state[NODE_B] = UP)
  -> forall v: Vc do mirror_occupancy(v) >= occupancy[v] end;

invariant "reserved is exact"
  (view_up & state[NODE_A] = UP & state[NODE_B] = UP)
  -> forall v: Vc do reserved[v] = (write_count[v] + owed(v)) % COUNT_MOD end;

invariant "no packet stays open across a restart"
  state[NODE_B] = UP -> forall v: Vc do rx_open[v] -> synced[v] end;

invariant "transmit space is exact"
  tx_space + (crossbar.full ? 1 : 0) + queued = REPLAY_DEPTH;

liveness "every packet ends acknowledged with the link up"
  state[NODE_A] = UP & state[NODE_B] = UP & !crossbar.full & queued = 0
  & forall v: Vc do source_packet[v] = PACKET_COUNT & !rx_open[v] end;
