-- SIZES AND SWITCHES
const
  PORTS: 2;
  ENTRIES: 2;
  COUNT_MAX: 4;                -- the 10-bit count scaled down
  NEAR_MAX: 1;                 -- COUNT_MAX - 2 * PORTS + 1
  ACK_BURST: 1;                -- acks to one entry in one cycle
  ACK_WAIT_MAX: 1;             -- an entry with writes in flight gets an ack within this many idle cycles
  GRANT_SLIP_MAX: 1;           -- cycles an allowed write may lose its stop
  WAIT_MAX: 40;                -- starvation bound for one write at the decision
  STARVE_CHECK: true;          -- count the cycles a write waits
  WATCH: 0;                    -- the port whose writes are counted
  ONE_TAKE: true;              -- at most one write takes a new entry per cycle
  OWNER_RULE: true;            -- only the drain owner commits at zero
  RESERVE: true;               -- a missing write reserves a victim when full
  VICTIM_PREFER: true;         -- the victim choice skips entries that held vectors point to
  DRAIN_FIRST: true;           -- a drain claim cancels a reservation of its entry

type
  port_t: 0..PORTS-1;
  entry_t: 0..ENTRIES-1;
  queue_t: scalarset(3);
  target_t: scalarset(2);
  count_t: 0..COUNT_MAX;
  flight_t: 0..COUNT_MAX+PORTS;
  ack_t: 0..PORTS;
  rule_t: 0..4;                -- 0 none, else the rule of the plan that allowed it

  entry_r: record
    valid: boolean;
    qh: queue_t;
    target: target_t;
    count: count_t;            -- registered count
    inc: 0..PORTS;             -- commits registered at the last decision, not yet counted
    drain: boolean;
    reserved: boolean;
    owner: port_t;             -- defined while drain is set
    flight: flight_t;          -- writes injected with this tag and not acked
    flight_qh: queue_t;
    flight_target: target_t;
    ack_idle: 0..ACK_WAIT_MAX;
  end;

  stage_r: record
    valid: boolean;
    qh: queue_t;
    target: target_t;
    hit: array [entry_t] of boolean;   -- held hit vector
    wait: 0..WAIT_MAX;
    slip: 0..GRANT_SLIP_MAX;
  end;

var
  entry: array [entry_t] of entry_r;
  stage: array [port_t] of stage_r;
  take_last: port_t;           -- round-robin state of new-entry takes
  free_ok: boolean;            -- free choice registered in the previous cycle
  free_ptr: entry_t;
  victim_ok: boolean;          -- victim choice registered in the previous cycle
  victim_ptr: entry_t;
  decision: array [port_t] of rule_t;   -- cached function of the state above

-- COMBINATIONAL VIEW OF THE DECISION
function Hits(p: port_t): boolean;
begin
  return stage[p].valid & exists e: entry_t do stage[p].hit[e] endexists;
end;

function HitEntry(p: port_t): entry_t;
begin
  for e: entry_t do
    if stage[p].hit[e] then
      return e;
    endif;
  endfor;
  error "no hit entry";
end;

function Zero(e: entry_t): boolean;
begin
  return entry[e].count = 0 & entry[e].inc = 0;
end;

function Near(e: entry_t): boolean;
begin
  return entry[e].count >= NEAR_MAX;
end;

function Pointed(e: entry_t): boolean;
begin
  return exists p: port_t do stage[p].valid & stage[p].hit[e] endexists;
end;

function Free(e: entry_t): boolean;
begin
  if !entry[e].valid then
    return true;
  endif;
  return Zero(e) & !entry[e].drain & !entry[e].reserved & !Pointed(e);
end;

function Eligible(e: entry_t): boolean;
begin
  return entry[e].valid & !entry[e].drain & !entry[e].reserved;
end;

function FreeNow(): boolean;
begin
  return free_ok & Free(free_ptr);
end;

function HasReservation(p: port_t): boolean;
begin
  return exists e: entry_t do entry[e].reserved & entry[e].owner = p endexists;
end;

function Reservation(p: port_t): entry_t;
begin
  for e: entry_t do
    if entry[e].reserved & entry[e].owner = p then
      return e;
    endif;
  endfor;
  error "no reservation";
end;

function Misses(p: port_t): boolean;
begin
  return stage[p].valid & !Hits(p);
end;

function ReservationReady(p: port_t): boolean;
begin
  return RESERVE & Misses(p) & HasReservation(p) & Zero(Reservation(p));
end;

-- rules 1 and 2 for one port, before port order
function OwnRule(p: port_t): rule_t;
var e: entry_t;
begin
  if !Hits(p) then
    return 0;
  endif;
  e := HitEntry(p);
  if entry[e].reserved then
    return 0;
  endif;
  if !entry[e].drain & stage[p].target = entry[e].target & !Near(e) then
    return 1;
  endif;
  if Zero(e) & (!entry[e].drain | (OWNER_RULE & entry[e].owner = p) | !OWNER_RULE) then
    return 2;
  endif;
  return 0;
end;

function HitAllowed(p: port_t): boolean;
begin
  if OwnRule(p) = 0 then
    return false;
  endif;
  for lower: port_t do
    if lower < p & Hits(lower) & stage[lower].qh = stage[p].qh & OwnRule(lower) != 0 then
      if stage[lower].target != stage[p].target then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function TakeCandidate(p: port_t): boolean;
begin
  if !Misses(p) then
    return false;
  endif;
  if ONE_TAKE then
    return FreeNow() | ReservationReady(p);
  endif;
  return FreeNow() & !ReservationReady(p);
end;

function TakeWinner(p: port_t): boolean;
var other: port_t;
begin
  if !TakeCandidate(p) then
    return false;
  endif;
  for i: 1..PORTS do
    other := (take_last + i) % PORTS;
    if other = p then
      return true;
    endif;
    if TakeCandidate(other) then
      return false;
    endif;
  endfor;
  return true;
end;

function AllowRule(p: port_t): rule_t;
begin
  if !stage[p].valid then
    return 0;
  endif;
  if Hits(p) then
    if HitAllowed(p) then
      return OwnRule(p);
    endif;
    return 0;
  endif;
  if ONE_TAKE then
    if TakeWinner(p) then
      if ReservationReady(p) then
        return 4;
      endif;
      return 3;
    endif;
    return 0;
  endif;
  if ReservationReady(p) then
    return 4;
  endif;
  if TakeWinner(p) then
    return 3;
  endif;
  return 0;
end;

function Allowed(p: port_t): boolean;
begin
  return decision[p] != 0;
end;

procedure Decide();
begin
  for p: port_t do
    decision[p] := AllowRule(p);
  endfor;
end;

-- a choice of the environment for one cycle
function PortFeasible(p: port_t; grant: boolean; load: boolean): boolean;
begin
  if grant & !Allowed(p) then
    return false;
  endif;
  if !grant & Allowed(p) & stage[p].slip = GRANT_SLIP_MAX then
    return false;
  endif;
  return !(load & stage[p].valid & !grant);
end;

function AckFeasible(e: entry_t; acks: ack_t): boolean;
begin
  if acks > entry[e].flight then
    return false;
  endif;
  return !(entry[e].flight > 0 & entry[e].ack_idle = ACK_WAIT_MAX & acks = 0);
end;

function Feasible(g0: boolean; g1: boolean; l0: boolean; l1: boolean; a0: ack_t; a1: ack_t): boolean;
begin
  return a0 + a1 <= PORTS & AckFeasible(0, a0) & AckFeasible(1, a1) &
         PortFeasible(0, g0, l0) & PortFeasible(1, g1, l1);
end;

-- ONE CLOCK EDGE
procedure Clock(grant: array [port_t] of boolean; load: array [port_t] of boolean;
                load_qh: array [port_t] of queue_t; load_target: array [port_t] of target_t;
                acks: array [entry_t] of ack_t);
var
  chosen: array [port_t] of rule_t;
  used: array [port_t] of entry_t;
  commit: array [port_t] of boolean;
  given: array [entry_t] of boolean;
  given_qh: array [entry_t] of queue_t;
  drain_set: array [entry_t] of boolean;
  drain_owner: array [entry_t] of port_t;
  reserve_done: boolean;
  reserve_entry: entry_t;
  reserve_owner: port_t;
  withdraw: array [entry_t] of boolean;
  inc: array [entry_t] of 0..PORTS;
  free_now: boolean;
  e: entry_t;
  next_free_ok: boolean;
  next_free: entry_t;
  next_victim_ok: boolean;
  next_victim: entry_t;
  candidate: entry_t;
  load_hit: array [entry_t] of boolean;
begin
  -- decisions from registered state
  free_now := FreeNow();
  for x: entry_t do
    given[x] := false;
    undefine given_qh[x];
    drain_set[x] := false;
    undefine drain_owner[x];
    withdraw[x] := false;
    inc[x] := 0;
  endfor;
  for p: port_t do
    chosen[p] := decision[p];
    commit[p] := chosen[p] != 0 & grant[p];
    undefine used[p];
    if chosen[p] = 1 | chosen[p] = 2 then
      used[p] := HitEntry(p);
    elsif chosen[p] = 3 then
      used[p] := free_ptr;
    elsif chosen[p] = 4 then
      used[p] := Reservation(p);
    endif;
  endfor;

  -- waiting writes set a drain or reserve a victim
  reserve_done := false;
  undefine reserve_entry;
  undefine reserve_owner;
  for p: port_t do
    if stage[p].valid & chosen[p] = 0 then
      if Hits(p) then
        e := HitEntry(p);
        if stage[p].target != entry[e].target & !Zero(e) & !entry[e].drain & !drain_set[e] then
          drain_set[e] := true;
          drain_owner[e] := p;
        endif;
      elsif RESERVE & !free_now & !HasReservation(p) & !reserve_done then
        if victim_ok & Eligible(victim_ptr) then
          reserve_done := true;
          reserve_entry := victim_ptr;
          reserve_owner := p;
        endif;
      endif;
    endif;
  endfor;

  -- register the next free and victim choices from the state before this edge
  next_free_ok := false;
  undefine next_free;
  next_victim_ok := false;
  undefine next_victim;
  for i: 1..ENTRIES do
    candidate := (free_ptr + i) % ENTRIES;
    if !next_free_ok & Free(candidate) then
      next_free_ok := true;
      next_free := candidate;
    endif;
    candidate := (victim_ptr + i) % ENTRIES;
    if !next_victim_ok & Eligible(candidate) & !(VICTIM_PREFER & Pointed(candidate)) & !(reserve_done & candidate = reserve_entry) then
      next_victim_ok := true;
      next_victim := candidate;
    endif;
  endfor;
  for i: 1..ENTRIES do
    candidate := (victim_ptr + i) % ENTRIES;
    if !next_victim_ok & Eligible(candidate) & !(reserve_done & candidate = reserve_entry) then
      next_victim_ok := true;
      next_victim := candidate;
    endif;
  endfor;
  free_ok := next_free_ok;
  victim_ok := next_victim_ok;
  if next_free_ok then
    free_ptr := next_free;
  endif;
  if next_victim_ok then
    victim_ptr := next_victim;
  endif;

  -- counts take the previous decision's commits and this cycle's acks
  for x: entry_t do
    if acks[x] > entry[x].count + entry[x].inc then
      error "ack below zero";
    endif;
    entry[x].count := entry[x].count + entry[x].inc - acks[x];
    entry[x].flight := entry[x].flight - acks[x];
    if acks[x] > 0 | entry[x].flight = 0 then
      entry[x].ack_idle := 0;
    else
      entry[x].ack_idle := entry[x].ack_idle + 1;
    endif;
  endfor;

  -- checks on every commit
  for p: port_t do
    if commit[p] then
      e := used[p];
      if chosen[p] <= 2 then
        if !entry[e].valid | entry[e].qh != stage[p].qh then
          error "write commits into another queue's entry";
        endif;
      else
        if entry[e].flight != 0 then
          error "entry given away with writes in flight";
        endif;
      endif;
      for x: entry_t do
        if entry[x].flight > 0 & entry[x].flight_qh = stage[p].qh & entry[x].flight_target != stage[p].target then
          error "write passes an earlier write of its queue to another target";
        endif;
        if x != e & entry[x].flight > 0 & entry[x].flight_qh = stage[p].qh then
          error "writes of one queue in flight under two tags";
        endif;
      endfor;
      for other: port_t do
        if other < p & commit[other] & stage[other].qh = stage[p].qh & stage[other].target != stage[p].target then
          error "two targets of one queue commit in one cycle";
        endif;
      endfor;
    endif;
  endfor;

  -- commits
  for p: port_t do
    if commit[p] then
      e := used[p];
      inc[e] := inc[e] + 1;
      if chosen[p] = 2 then
        entry[e].target := stage[p].target;
        entry[e].drain := false;
        undefine entry[e].owner;
      elsif chosen[p] >= 3 then
        if given[e] then
          error "one entry given twice in one cycle";
        endif;
        given[e] := true;
        given_qh[e] := stage[p].qh;
        entry[e].valid := true;
        entry[e].qh := stage[p].qh;
        entry[e].target := stage[p].target;
        entry[e].drain := false;
        entry[e].reserved := false;
        undefine entry[e].owner;
        take_last := p;
      endif;
      if chosen[p] != 4 & HasReservation(p) then
        withdraw[Reservation(p)] := true;
      endif;
      entry[e].flight := entry[e].flight + 1;
      entry[e].flight_qh := stage[p].qh;
      entry[e].flight_target := stage[p].target;
    endif;
  endfor;
  for x: entry_t do
    entry[x].inc := inc[x];
    if withdraw[x] & !given[x] then
      entry[x].reserved := false;
      entry[x].drain := false;
      undefine entry[x].owner;
    endif;
    if drain_set[x] then
      entry[x].drain := true;
      entry[x].owner := drain_owner[x];
    endif;
    if entry[x].flight = 0 then
      undefine entry[x].flight_qh;
      undefine entry[x].flight_target;
    endif;
  endfor;
  if reserve_done & DRAIN_FIRST & drain_set[reserve_entry] then
    reserve_done := false;
  endif;
  if reserve_done then
    entry[reserve_entry].reserved := true;
    entry[reserve_entry].drain := true;
    entry[reserve_entry].owner := reserve_owner;
  endif;

  -- held hit vectors follow the entries given at this edge
  for p: port_t do
    if stage[p].valid & !commit[p] then
      if stage[p].wait = WAIT_MAX then
        error "write starves at the decision";
      endif;
      if STARVE_CHECK & p = WATCH then
        stage[p].wait := stage[p].wait + 1;
      endif;
      if chosen[p] != 0 then
        stage[p].slip := stage[p].slip + 1;
      endif;
      for x: entry_t do
        if given[x] then
          stage[p].hit[x] := given_qh[x] = stage[p].qh;
        endif;
      endfor;
    elsif load[p] then
      for x: entry_t do
        load_hit[x] := entry[x].valid & !given[x] & entry[x].qh = load_qh[p];
        if given[x] then
          load_hit[x] := given_qh[x] = load_qh[p];
        endif;
      endfor;
      stage[p].valid := true;
      stage[p].qh := load_qh[p];
      stage[p].target := load_target[p];
      stage[p].hit := load_hit;
      stage[p].wait := 0;
      stage[p].slip := 0;
    else
      stage[p].valid := false;
      undefine stage[p].qh;
      undefine stage[p].target;
      for x: entry_t do
        stage[p].hit[x] := false;
      endfor;
      stage[p].wait := 0;
      stage[p].slip := 0;
    endif;
  endfor;

  Decide();
end;

-- CLOCK CYCLES
ruleset g0: boolean; g1: boolean; a0: 0..ACK_BURST; a1: 0..ACK_BURST do

  rule "cycle, no new writes"
    Feasible(g0, g1, false, false, a0, a1)
  ==>
  var grant: array [port_t] of boolean; load: array [port_t] of boolean;
      q: array [port_t] of queue_t; t: array [port_t] of target_t; acks: array [entry_t] of ack_t;
  begin
    grant[0] := g0; grant[1] := g1;
    load[0] := false; load[1] := false;
    acks[0] := a0; acks[1] := a1;
    undefine q;
    undefine t;
    Clock(grant, load, q, t, acks);
  end;

  ruleset q0: queue_t; t0: target_t do
    rule "cycle, new write on port 0"
      Feasible(g0, g1, true, false, a0, a1)
    ==>
    var grant: array [port_t] of boolean; load: array [port_t] of boolean;
        q: array [port_t] of queue_t; t: array [port_t] of target_t; acks: array [entry_t] of ack_t;
    begin
      grant[0] := g0; grant[1] := g1;
      load[0] := true; load[1] := false;
      acks[0] := a0; acks[1] := a1;
      undefine q;
      undefine t;
      q[0] := q0;
      t[0] := t0;
      Clock(grant, load, q, t, acks);
    end;

    rule "cycle, new write on port 1"
      Feasible(g0, g1, false, true, a0, a1)
    ==>
    var grant: array [port_t] of boolean; load: array [port_t] of boolean;
        q: array [port_t] of queue_t; t: array [port_t] of target_t; acks: array [entry_t] of ack_t;
    begin
      grant[0] := g0; grant[1] := g1;
      load[0] := false; load[1] := true;
      acks[0] := a0; acks[1] := a1;
      undefine q;
      undefine t;
      q[1] := q0;
      t[1] := t0;
      Clock(grant, load, q, t, acks);
    end;

    ruleset q1: queue_t; t1: target_t do
      rule "cycle, new writes on both ports"
        Feasible(g0, g1, true, true, a0, a1)
      ==>
      var grant: array [port_t] of boolean; load: array [port_t] of boolean;
          q: array [port_t] of queue_t; t: array [port_t] of target_t; acks: array [entry_t] of ack_t;
      begin
        grant[0] := g0; grant[1] := g1;
        load[0] := true; load[1] := true;
        acks[0] := a0; acks[1] := a1;
        q[0] := q0;
        t[0] := t0;
        q[1] := q1;
        t[1] := t1;
        Clock(grant, load, q, t, acks);
      end;
    endruleset;
  endruleset;
endruleset;

startstate "after reset"
begin
  for e: entry_t do
    entry[e].valid := false;
    undefine entry[e].qh;
    undefine entry[e].target;
    entry[e].count := 0;
    entry[e].inc := 0;
    entry[e].drain := false;
    entry[e].reserved := false;
    undefine entry[e].owner;
    entry[e].flight := 0;
    undefine entry[e].flight_qh;
    undefine entry[e].flight_target;
    entry[e].ack_idle := 0;
  endfor;
  for p: port_t do
    stage[p].valid := false;
    undefine stage[p].qh;
    undefine stage[p].target;
    for e: entry_t do
      stage[p].hit[e] := false;
    endfor;
    stage[p].wait := 0;
    stage[p].slip := 0;
  endfor;
  take_last := PORTS - 1;
  free_ok := false;
  free_ptr := ENTRIES - 1;
  victim_ok := false;
  victim_ptr := ENTRIES - 1;
  Decide();
end;

-- INVARIANTS
invariant "one entry per handle"
  forall a: entry_t do forall b: entry_t do
    (a < b & entry[a].valid & entry[b].valid) -> entry[a].qh != entry[b].qh
  endforall endforall;

invariant "held hit vector matches the entries"
  forall p: port_t do forall e: entry_t do
    stage[p].valid -> (stage[p].hit[e] = (entry[e].valid & entry[e].qh = stage[p].qh))
  endforall endforall;

invariant "count matches the writes in flight"
  forall e: entry_t do
    entry[e].count + entry[e].inc = entry[e].flight
  endforall;

invariant "one reservation per port"
  forall p: port_t do forall a: entry_t do forall b: entry_t do
    (a < b & entry[a].reserved & entry[b].reserved) -> entry[a].owner != entry[b].owner
  endforall endforall endforall;

invariant "reserved entry has its drain set"
  forall e: entry_t do
    entry[e].reserved -> entry[e].drain
  endforall;

invariant "in-flight writes belong to the entry's queue"
  forall e: entry_t do
    entry[e].flight > 0 -> (entry[e].valid & entry[e].flight_qh = entry[e].qh)
  endforall;
