-- SIZES
const
  PORTS: 2;
  TARGETS: 2;                  -- slice t sits behind stop t
  CREDITS: 2;                  -- initial credits of each stop
  COUNT_MAX: 3;                -- outstanding writes the entry can count
  SEQ_MOD: 8;                  -- larger than the writes that can be in flight
  OWNER_RULE: true;

type
  port_t: 0..PORTS-1;
  target_t: 0..TARGETS-1;
  seq_t: 0..SEQ_MOD-1;
  count_t: 0..COUNT_MAX;
  credit_t: 0..CREDITS;
  slot_t: 0..CREDITS-1;

  write_r: record
    seq: seq_t;                -- commit order of the queue
  end;

  mesh_r: record               -- one stop to its slice, in order
    used: 0..CREDITS;
    slot: array [slot_t] of write_r;
  end;

var
  affinity: target_t;          -- where the learner currently sends the queue
  pending: array [port_t] of record
    valid: boolean;
    target: target_t;
  end;
  target: target_t;            -- tracker entry of the queue
  count: count_t;
  drain: boolean;
  owner: port_t;               -- the last port to claim or retarget the entry
  credit: array [target_t] of credit_t;
  mesh: array [target_t] of mesh_r;
  acks: 0..CREDITS*TARGETS;    -- acks travelling back, in any order
  credit_back: array [target_t] of 0..CREDITS;
  next_seq: seq_t;             -- next commit
  expect: seq_t;               -- next delivery at any slice

-- TRACKER DECISION
function SameTarget(p: port_t): boolean;
begin
  return !drain & pending[p].target = target & count < COUNT_MAX;
end;

function Allowed(p: port_t): boolean;
begin
  return SameTarget(p) | (count = 0 & (!drain | !OWNER_RULE | owner = p));
end;

-- ROOT PORTS
ruleset p: port_t do
  rule "port looks up the next write"
    !pending[p].valid
  ==>
  begin
    pending[p].valid := true;
    pending[p].target := affinity;
  end;

  rule "write commits and injects"
    pending[p].valid & Allowed(p) & credit[pending[p].target] > 0
  ==>
  var t: target_t;
  begin
    t := pending[p].target;
    if count = 0 & t != target & mesh[target].used != 0 then
      error "entry retargeted with writes still in the mesh";
    endif;
    if !SameTarget(p) then
      owner := p;
    endif;
    target := t;
    drain := false;
    count := count + 1;
    credit[t] := credit[t] - 1;
    if mesh[t].used = CREDITS then
      error "write injected without room at the stop";
    endif;
    mesh[t].slot[mesh[t].used].seq := next_seq;
    mesh[t].used := mesh[t].used + 1;
    next_seq := (next_seq + 1) % SEQ_MOD;
    pending[p].valid := false;
    undefine pending[p].target;
  end;

  rule "write waits for the drain"
    pending[p].valid & !Allowed(p) & pending[p].target != target & count > 0 & !drain
  ==>
  begin
    drain := true;
    owner := p;
  end;
endruleset;

-- LEARNER
ruleset t: target_t do
  rule "learner moves the queue"
    affinity != t
  ==>
  begin
    affinity := t;
  end;
endruleset;

-- MESH AND SLICES
ruleset t: target_t do
  rule "slice takes the oldest write from its stop"
    mesh[t].used > 0
  ==>
  begin
    if mesh[t].slot[0].seq != expect then
      error "write delivered out of order";
    endif;
    expect := (expect + 1) % SEQ_MOD;
    for i: slot_t do
      if i + 1 < mesh[t].used then
        mesh[t].slot[i] := mesh[t].slot[i + 1];
      endif;
    endfor;
    mesh[t].used := mesh[t].used - 1;
    undefine mesh[t].slot[mesh[t].used];
    acks := acks + 1;
    credit_back[t] := credit_back[t] + 1;
  end;

  rule "credit returns to the stop"
    credit_back[t] > 0
  ==>
  begin
    if credit[t] = CREDITS then
      error "credit returned to a full stop";
    endif;
    credit[t] := credit[t] + 1;
    credit_back[t] := credit_back[t] - 1;
  end;
endruleset;

rule "ack reaches the tracker"
  acks > 0
==>
begin
  if count = 0 then
    error "ack to an entry with nothing in flight";
  endif;
  count := count - 1;
  acks := acks - 1;
end;

startstate "after reset"
begin
  affinity := 0;
  for p: port_t do
    pending[p].valid := false;
    undefine pending[p].target;
  endfor;
  target := 0;
  count := 0;
  drain := false;
  owner := 0;
  for t: target_t do
    credit[t] := CREDITS;
    mesh[t].used := 0;
    undefine mesh[t].slot;
    credit_back[t] := 0;
  endfor;
  acks := 0;
  next_seq := 0;
  expect := 0;
end;

-- INVARIANTS
invariant "every write is counted until its ack"
  count = mesh[0].used + mesh[1].used + acks;

invariant "no write lost or duplicated"
  (next_seq + SEQ_MOD - expect) % SEQ_MOD = mesh[0].used + mesh[1].used;

invariant "credits are conserved"
  forall t: target_t do
    credit[t] + mesh[t].used + credit_back[t] = CREDITS
  endforall;

invariant "writes in flight share one slice"
  mesh[0].used = 0 | mesh[1].used = 0;

liveness "every waiting write can still commit"
  forall p: port_t do !pending[p].valid endforall;
