-- Allocator credit pipeline model

const
  INPUT_COUNT: 2;
  VC_COUNT: 2;
  PACKET_FLITS: 2;
  DESC_DEPTH: 2;
  STORE_DEPTH: 1;
  INPUT_DEPTH: 3;
  VC_RESERVE: 2;
  POOL_SIZE: 2;
  BUFFER_DEPTH: VC_COUNT * VC_RESERVE + POOL_SIZE;
  TX_DEPTH: 2;

type
  Input: 0..INPUT_COUNT-1;
  Vc: 0..VC_COUNT-1;
  Remain: 0..PACKET_FLITS-1;
  Flits: 0..INPUT_DEPTH;
  Occupancy: 0..BUFFER_DEPTH;
  TxCount: 0..TX_DEPTH;

  Request: record
    valid: boolean;
    head: boolean;
    tail: boolean;
    vc: Vc;
  end;

  Grant: record
    valid: boolean;
    input: Input;
    head: boolean;
    tail: boolean;
    vc: Vc;
  end;

  Push: record
    valid: boolean;
    vc: Vc;
  end;

var
  -- input partitions: source, descriptor store, push and grant registers
  source_body: array[Input] of boolean;
  store: array[Input] of record used: 0..STORE_DEPTH; vc: array[0..STORE_DEPTH-1] of Vc; end;
  outstanding: array[Input] of 0..DESC_DEPTH;
  stored: array[Input] of Flits;
  desc_push: array[Input] of Push;
  flit_push: array[Input] of boolean;
  grant_seen: array[Input] of Grant;

  -- allocator tables per input VC
  ungranted: array[Input] of Flits;
  queue: array[Input] of record used: 0..DESC_DEPTH; vc: array[0..DESC_DEPTH-1] of Vc; end;
  remain: array[Input] of Remain;
  current_vc: array[Input] of Vc;
  now_request: array[Input] of Request;
  after_request: array[Input] of Request;
  next_ready: array[Input] of boolean;

  -- allocator tables of the link output
  grant: Grant;
  priority: Input;
  occupancy: array[Vc] of Occupancy;
  busy: array[Vc] of boolean;
  tx_space: TxCount;
  reads_reported: array[0..1] of array[Vc] of 0..1;

  -- downstream buffer and transmit queue
  committed: array[Vc] of Occupancy;
  arrived: array[Vc] of Occupancy;
  tx_used: TxCount;

function over_reserve(n: 0..2 * BUFFER_DEPTH): 0..2 * BUFFER_DEPTH;
begin
  if n > VC_RESERVE then
    return n - VC_RESERVE;
  end;
  return 0;
end;

-- mirror occupancy including the grant register
function mirror(v: Vc): 0..2 * BUFFER_DEPTH;
var
  pending: 0..PACKET_FLITS;
begin
  pending := 0;
  if grant.valid & grant.head & grant.vc = v then
    pending := PACKET_FLITS;
  end;
  return occupancy[v] + pending;
end;

-- shared pool rule on the occupancy register, which lacks the grant being made
function fits(v: Vc): boolean;
var
  pool_use: 0..4 * BUFFER_DEPTH;
begin
  if occupancy[v] + PACKET_FLITS <= VC_RESERVE then
    return true;
  end;
  pool_use := 0;
  for u: Vc do
    pool_use := pool_use + over_reserve(occupancy[u]);
  end;
  return pool_use + over_reserve(occupancy[v] + PACKET_FLITS) - over_reserve(occupancy[v]) <= POOL_SIZE;
end;

procedure clear_request(var request: Request);
begin
  request.valid := false;
  undefine request.head;
  undefine request.tail;
  undefine request.vc;
end;

procedure set_request(var request: Request; valid: boolean; head: boolean; tail: boolean; v: Vc);
begin
  if valid then
    request.valid := true;
    request.head := head;
    request.tail := tail;
    request.vc := v;
  else
    clear_request(request);
  end;
end;

startstate "after reset"
begin
  for i: Input do
    source_body[i] := false;
    store[i].used := 0;
    undefine store[i].vc;
    outstanding[i] := 0;
    stored[i] := 0;
    desc_push[i].valid := false;
    undefine desc_push[i].vc;
    flit_push[i] := false;
    grant_seen[i].valid := false;
    undefine grant_seen[i].input;
    undefine grant_seen[i].head;
    undefine grant_seen[i].tail;
    undefine grant_seen[i].vc;
    ungranted[i] := 0;
    queue[i].used := 0;
    undefine queue[i].vc;
    remain[i] := 0;
    undefine current_vc[i];
    clear_request(now_request[i]);
    clear_request(after_request[i]);
    next_ready[i] := false;
  end;
  grant.valid := false;
  undefine grant.input;
  undefine grant.head;
  undefine grant.tail;
  undefine grant.vc;
  priority := 0;
  for v: Vc do
    occupancy[v] := 0;
    busy[v] := false;
    committed[v] := 0;
    arrived[v] := 0;
    reads_reported[0][v] := 0;
    reads_reported[1][v] := 0;
  end;
  tx_space := TX_DEPTH;
  tx_used := 0;
end;

-- one clock cycle; the environment picks arrivals, a downstream read and a release
ruleset arrive0: boolean; arrive1: boolean; head_vc0: Vc; head_vc1: Vc;
        read_vc: 0..VC_COUNT; release: boolean do
rule "clock"
  (!arrive0 | stored[0] < INPUT_DEPTH) & (!arrive1 | stored[1] < INPUT_DEPTH)
  & ((arrive0 & !source_body[0]) | head_vc0 = 0)
  & ((arrive1 & !source_body[1]) | head_vc1 = 0)
  & (read_vc = VC_COUNT | arrived[read_vc] > 0)
  & (!release | tx_used > (grant.valid ? 1 : 0))
==>
var
  request: array[Input] of Request;
  eligible: array[Input] of boolean;
  winner: Input;
  decision: Grant;
  head_ok: boolean;
  body_ok: boolean;
  arrive: array[Input] of boolean;
  head_vc: array[Input] of Vc;
  total: 0..BUFFER_DEPTH * 2;
  pool_use: 0..BUFFER_DEPTH * 2;
  front: Vc;
  granted: boolean;
begin
  arrive[0] := arrive0;
  arrive[1] := arrive1;
  head_vc[0] := head_vc0;
  head_vc[1] := head_vc1;

  -- pick each request by the last grant
  body_ok := tx_space >= 2 | (tx_space = 1 & !grant.valid);
  head_ok := body_ok & !(grant.valid & grant.head);
  for i: Input do
    if grant.valid & grant.input = i then
      request[i] := after_request[i];
    else
      request[i] := now_request[i];
    end;
    eligible[i] := request[i].valid & (request[i].head ? head_ok : body_ok);
  end;

  -- round-robin output stage
  decision.valid := false;
  undefine decision.input;
  undefine decision.head;
  undefine decision.tail;
  undefine decision.vc;
  if eligible[priority] then
    winner := priority;
    decision.valid := true;
  elsif eligible[1 - priority] then
    winner := 1 - priority;
    decision.valid := true;
  end;
  if decision.valid then
    decision.input := winner;
    decision.head := request[winner].head;
    decision.tail := request[winner].tail;
    decision.vc := request[winner].vc;
    priority := 1 - winner;
  end;

  -- next head right after a tail
  for i: Input do
    if grant.valid & grant.input = i & grant.tail & next_ready[i] & body_ok
       & !eligible[1 - i] then
      assert decision.valid & decision.input = i "idle cycle after a tail (R2)";
    end;
  end;

  -- checks on the decision
  if decision.valid then
    winner := decision.input;
    granted := grant.valid & grant.input = winner;
    if decision.head then
      assert !((busy[decision.vc] & !(grant.valid & grant.tail & grant.vc = decision.vc))
               | (grant.valid & grant.head & grant.vc = decision.vc))
        "two packets on one output VC";
    end;
    assert ungranted[winner] > (granted ? 1 : 0) "grant without an announced flit (R1)";
    assert tx_used < TX_DEPTH "transmit queue overflow";
    tx_used := tx_used + 1;
    arrived[decision.vc] := arrived[decision.vc] + 1;
    if decision.head then
      committed[decision.vc] := committed[decision.vc] + PACKET_FLITS;
      total := 0;
      pool_use := 0;
      for v: Vc do
        total := total + committed[v];
        pool_use := pool_use + over_reserve(committed[v]);
      end;
      assert total <= BUFFER_DEPTH "downstream buffer overfilled";
      assert pool_use <= POOL_SIZE "shared pool overfilled";
    end;
  end;

  -- partitions: grant input register, SRAM read, descriptor store and pushes
  for i: Input do
    if grant_seen[i].valid then
      assert stored[i] > 0 "read of an empty input VC (R1)";
      stored[i] := stored[i] - 1;
      if grant_seen[i].head then
        outstanding[i] := outstanding[i] - 1;
      end;
    end;
    if grant.valid & grant.input = i then
      grant_seen[i] := grant;
    else
      grant_seen[i].valid := false;
      undefine grant_seen[i].input;
      undefine grant_seen[i].head;
      undefine grant_seen[i].tail;
      undefine grant_seen[i].vc;
    end;
  end;

  -- allocator tables take the last grant and the pushed events
  if grant.valid then
    winner := grant.input;
    ungranted[winner] := ungranted[winner] - 1;
    if grant.head then
      for k: 0..DESC_DEPTH-1 do
        if k + 1 < queue[winner].used then
          queue[winner].vc[k] := queue[winner].vc[k + 1];
        else
          undefine queue[winner].vc[k];
        end;
      end;
      queue[winner].used := queue[winner].used - 1;
      remain[winner] := PACKET_FLITS - 1;
      current_vc[winner] := grant.vc;
      busy[grant.vc] := true;
      occupancy[grant.vc] := occupancy[grant.vc] + PACKET_FLITS;
    else
      assert remain[winner] > 0 "body grant outside a packet (R1)";
    remain[winner] := remain[winner] - 1;
    end;
    if grant.tail then
      busy[grant.vc] := false;
      undefine current_vc[winner];
    end;
  end;
  for i: Input do
    if flit_push[i] then
      ungranted[i] := ungranted[i] + 1;
    end;
    if desc_push[i].valid then
      assert queue[i].used < DESC_DEPTH "descriptor queue overflow";
      queue[i].vc[queue[i].used] := desc_push[i].vc;
      queue[i].used := queue[i].used + 1;
    end;
  end;
  tx_space := tx_space - (grant.valid ? 1 : 0) + (release ? 1 : 0);
  if release then
    tx_used := tx_used - 1;
  end;
  for v: Vc do
    occupancy[v] := occupancy[v] - reads_reported[1][v];
  end;

  -- request registers: the front flit now, and the flit behind it if the front one is granted
  for i: Input do
    next_ready[i] := false;
    if remain[i] = 0 then
      if queue[i].used > 0 then
        front := queue[i].vc[0];
        set_request(now_request[i], ungranted[i] >= 1 & !busy[front] & fits(front), true, false, front);
        set_request(after_request[i], ungranted[i] >= 2, false, true, front);
      else
        clear_request(now_request[i]);
        clear_request(after_request[i]);
      end;
    else
      set_request(now_request[i], ungranted[i] >= 1, false, remain[i] = 1, current_vc[i]);
      if queue[i].used > 0 then
        front := queue[i].vc[0];
        set_request(after_request[i], ungranted[i] >= 2 & (!busy[front] | front = current_vc[i]) & fits(front),
                    true, false, front);
        next_ready[i] := remain[i] = 1 & ungranted[i] >= 2 & (!busy[front] | front = current_vc[i]) & fits(front);
      else
        clear_request(after_request[i]);
      end;
    end;
  end;

  grant := decision;

  -- downstream read and count return, two register stages
  reads_reported[1] := reads_reported[0];
  for v: Vc do
    reads_reported[0][v] := 0;
  end;
  if read_vc != VC_COUNT then
    arrived[read_vc] := arrived[read_vc] - 1;
    committed[read_vc] := committed[read_vc] - 1;
    reads_reported[0][read_vc] := 1;
  end;

  -- sources: one flit per cycle per input, heads enter the store
  for i: Input do
    flit_push[i] := arrive[i];
    if arrive[i] then
      stored[i] := stored[i] + 1;
      if !source_body[i] then
        assert store[i].used < STORE_DEPTH "descriptor store overflow";
        store[i].vc[store[i].used] := head_vc[i];
        store[i].used := store[i].used + 1;
      end;
      source_body[i] := !source_body[i];
    end;
    if store[i].used > 0 & outstanding[i] < DESC_DEPTH then
      desc_push[i].valid := true;
      desc_push[i].vc := store[i].vc[0];
      for k: 0..STORE_DEPTH-1 do
        if k + 1 < store[i].used then
          store[i].vc[k] := store[i].vc[k + 1];
        else
          undefine store[i].vc[k];
        end;
      end;
      store[i].used := store[i].used - 1;
      outstanding[i] := outstanding[i] + 1;
    else
      desc_push[i].valid := false;
      undefine desc_push[i].vc;
    end;
  end;
end;
end;

invariant "mirror never under-estimates"
  forall v: Vc do mirror(v) >= committed[v] end;

invariant "transmit space is exact"
  tx_space + tx_used = TX_DEPTH + (grant.valid ? 1 : 0);
