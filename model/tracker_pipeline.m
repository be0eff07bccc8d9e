-- SIZES AND SWITCHES
const
  PORTS: 2;
  ENTRIES: 2;
  COUNT_MAX: 4;                -- the 10-bit count scaled down
  NEAR_MAX: 1;                 -- COUNT_MAX - 2 * PORTS + 1
  ACK_BURST: 1;                -- acks to one entry in one cycle
  ACK_WAIT_MAX: 1;             -- an entry with writes in flight gets an ack within this many idle cycles
  GRANT_SLIP_MAX: 1;           -- cycles an allowed write with its request up may lose its stop
  WAIT_MAX: 60;                -- starvation bound for one write at the decision
  STARVE_CHECK: true;          -- count the cycles a write waits
  WATCH: 0;                    -- the port whose writes are counted
  ONE_TAKE: true;              -- at most one write takes a new entry per cycle
  OWNER_RULE: true;            -- only the drain owner commits at zero
  RESERVE: true;               -- a missing write reserves a victim when full
  VICTIM_PREFER: true;         -- the victim choice skips entries that held vectors point to
  DRAIN_FIRST: true;           -- a drain claim cancels a reservation of its entry
  LAG_GUARD: true;             -- the decision after a change waits for entries that it changes
  PRECEDENCE: true;            -- a write allowed in the last cycle goes first and keeps its entry

type
  port_t: 0..PORTS-1;
  entry_t: 0..ENTRIES-1;
  queue_t: scalarset(3);
  target_t: scalarset(2);
  count_t: 0..COUNT_MAX;
  flight_t: 0..COUNT_MAX+PORTS;
  rule_t: 0..5;                -- 0 none, 1 to 4 the rule of the plan, 5 rule 1 on the entry as the last decision leaves it

  -- what a port's last decision does to its entry at the next edge
  last_t: enum { LAST_NONE, LAST_COUNT, LAST_REPLACE, LAST_TAKE, LAST_KEEP, LAST_CLAIM, LAST_RESERVE };

  entry_r: record
    valid: boolean;
    qh: queue_t;
    target: target_t;
    count: count_t;            -- registered count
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
    request: boolean;          -- the stop request register
    fresh: boolean;            -- the write loaded at the last edge
    wait: 0..WAIT_MAX;
    slip: 0..GRANT_SLIP_MAX;
  end;

  -- the decision registers of one port
  last_r: record
    kind: last_t;
    entry: entry_t;            -- defined unless kind is LAST_NONE
    qh: queue_t;               -- defined for LAST_TAKE, LAST_KEEP and LAST_REPLACE
    target: target_t;
  end;

var
  entry: array [entry_t] of entry_r;
  stage: array [port_t] of stage_r;
  last: array [port_t] of last_r;
  take_last: port_t;           -- round-robin state of new-entry takes
  free_ok: boolean;            -- free choice registered in the previous cycle
  free_ptr: entry_t;
  victim_ok: boolean;          -- victim choice registered in the previous cycle
  victim_ptr: entry_t;
  decision: array [port_t] of rule_t;   -- cached function of the state above

-- THE LAST DECISION, SEEN FROM THE ENTRIES
function IsCommit(k: last_t): boolean;
begin
  return k = LAST_COUNT | k = LAST_REPLACE | k = LAST_TAKE | k = LAST_KEEP;
end;

function IsTake(k: last_t): boolean;
begin
  return k = LAST_TAKE | k = LAST_KEEP;
end;

function Pending(e: entry_t): 0..PORTS;
var n: 0..PORTS;
begin
  n := 0;
  for p: port_t do
    if IsCommit(last[p].kind) & last[p].entry = e then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function Changing(e: entry_t): boolean;
begin
  return LAG_GUARD & exists p: port_t do last[p].kind != LAST_NONE & last[p].kind != LAST_COUNT & last[p].entry = e endexists;
end;

function Blocked(e: entry_t): boolean;
begin
  return exists p: port_t do (last[p].kind = LAST_CLAIM | last[p].kind = LAST_RESERVE) & last[p].entry = e endexists;
end;

function ReservePort(): port_t;
begin
  for p: port_t do
    if last[p].kind = LAST_RESERVE then
      return p;
    endif;
  endfor;
  error "no reservation made";
end;

function Given(e: entry_t): boolean;
begin
  return exists p: port_t do IsTake(last[p].kind) & last[p].entry = e endexists;
end;

function GivenQh(e: entry_t): queue_t;
begin
  for p: port_t do
    if IsTake(last[p].kind) & last[p].entry = e then
      return last[p].qh;
    endif;
  endfor;
  error "entry not given";
end;

-- the last decision gives or retargets the entry of this port's queue
function Settling(p: port_t): boolean;
begin
  return LAG_GUARD & exists q: port_t do
    (IsTake(last[q].kind) | last[q].kind = LAST_REPLACE) & last[q].qh = stage[p].qh
  endexists;
end;

function SettledMatch(p: port_t): boolean;
begin
  return LAG_GUARD & exists q: port_t do
    (IsTake(last[q].kind) | last[q].kind = LAST_REPLACE) & last[q].qh = stage[p].qh & last[q].target = stage[p].target
  endexists;
end;

function SettledEntry(p: port_t): entry_t;
begin
  for q: port_t do
    if (IsTake(last[q].kind) | last[q].kind = LAST_REPLACE) & last[q].qh = stage[p].qh then
      return last[q].entry;
    endif;
  endfor;
  error "no entry settles";
end;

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
  return entry[e].count = 0 & Pending(e) = 0;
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
  if Changing(e) then
    return false;
  endif;
  if !entry[e].valid then
    return true;
  endif;
  return Zero(e) & !entry[e].drain & !entry[e].reserved & !Pointed(e);
end;

function Eligible(e: entry_t): boolean;
begin
  return entry[e].valid & !entry[e].drain & !entry[e].reserved & !(LAG_GUARD & (Given(e) | Blocked(e)));
end;

function FreeNow(): boolean;
begin
  return free_ok & Free(free_ptr);
end;

function Owns(p: port_t): boolean;
begin
  return exists e: entry_t do entry[e].reserved & entry[e].owner = p endexists;
end;

function HasReservation(p: port_t): boolean;
begin
  return Owns(p) | (LAG_GUARD & last[p].kind = LAST_RESERVE);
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
  return stage[p].valid & !Hits(p) & !Settling(p);
end;

function ReservationReady(p: port_t): boolean;
begin
  return RESERVE & Owns(p) & Zero(Reservation(p));
end;

-- rules 1 and 2 for one port, before port order
function OwnRule(p: port_t): rule_t;
var e: entry_t;
begin
  if !Hits(p) then
    return 0;
  endif;
  e := HitEntry(p);
  if entry[e].reserved | Changing(e) then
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

function Forward(p: port_t): boolean;
begin
  if !stage[p].valid | !SettledMatch(p) then
    return false;
  endif;
  return !(Hits(p) & Blocked(HitEntry(p)));
end;

function OwnAny(p: port_t): boolean;
begin
  return OwnRule(p) != 0 | Forward(p);
end;

-- allowed in the last cycle and still at the decision
function AllowedLast(p: port_t): boolean;
begin
  return stage[p].request & !stage[p].fresh;
end;

function Ahead(a: port_t; b: port_t): boolean;
begin
  if !PRECEDENCE then
    return a < b;
  endif;
  return (AllowedLast(a) & !AllowedLast(b)) | (AllowedLast(a) = AllowedLast(b) & a < b);
end;

function OrderOk(p: port_t): boolean;
begin
  for other: port_t do
    if other != p & stage[other].valid & stage[other].qh = stage[p].qh & OwnAny(other) & Ahead(other, p) then
      if stage[other].target != stage[p].target then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function TakeOrder(): port_t;
begin
  for p: port_t do
    if IsTake(last[p].kind) then
      return p;
    endif;
  endfor;
  return take_last;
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
    other := (TakeOrder() + i) % PORTS;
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
  if OwnAny(p) then
    if !OrderOk(p) then
      return 0;
    endif;
    if Forward(p) then
      return 5;
    endif;
    return OwnRule(p);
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

-- allowed, but without a stop request until the next cycle
function Waking(p: port_t): boolean;
begin
  return PRECEDENCE & Allowed(p) & !stage[p].request;
end;

-- a drain claim by a waiting write
function Claims(p: port_t): boolean;
var e: entry_t;
begin
  if !Hits(p) then
    return false;
  endif;
  e := HitEntry(p);
  if exists o: port_t do o != p & Waking(o) & stage[o].qh = stage[p].qh endexists then
    return false;
  endif;
  return stage[p].target != entry[e].target & !Zero(e) & !entry[e].drain & !entry[e].reserved & !Changing(e);
end;

function WantsVictim(p: port_t): boolean;
begin
  return RESERVE & Misses(p) & !HasReservation(p) & !FreeNow();
end;

-- a choice of the environment for one cycle
function PortFeasible(p: port_t; grant: boolean; load: boolean): boolean;
var ready: boolean;
begin
  ready := Allowed(p) & stage[p].request;
  if grant & !ready then
    return false;
  endif;
  if !grant & ready & stage[p].slip = GRANT_SLIP_MAX then
    return false;
  endif;
  return !(load & stage[p].valid & !grant);
end;

function AckFeasible(e: entry_t; acks: 0..ACK_BURST): boolean;
begin
  if acks > entry[e].flight then
    return false;
  endif;
  return !(entry[e].flight > 0 & entry[e].ack_idle = ACK_WAIT_MAX & acks = 0);
end;

function Feasible(g0: boolean; g1: boolean; l0: boolean; l1: boolean; a0: 0..ACK_BURST; a1: 0..ACK_BURST): boolean;
begin
  return AckFeasible(0, a0) & AckFeasible(1, a1) &
         PortFeasible(0, g0, l0) & PortFeasible(1, g1, l1);
end;

-- ONE CLOCK EDGE
procedure Clock(grant: array [port_t] of boolean; load: array [port_t] of boolean;
                load_qh: array [port_t] of queue_t; load_target: array [port_t] of target_t;
                acks: array [entry_t] of 0..ACK_BURST);
var
  chosen: array [port_t] of rule_t;
  commit: array [port_t] of boolean;
  next: array [port_t] of last_r;
  reserve_go: boolean;
  reserve_port: port_t;
  e: entry_t;
  given: array [entry_t] of boolean;
  given_qh: array [entry_t] of queue_t;
  withdraw: array [entry_t] of boolean;
  claimed: array [entry_t] of boolean;
  claim_owner: array [entry_t] of port_t;
  reserving: array [entry_t] of boolean;
  retarget: array [entry_t] of boolean;
  new_target: array [entry_t] of target_t;
  drain_next: boolean;
  next_free_ok: boolean;
  next_free: entry_t;
  next_victim_ok: boolean;
  next_victim: entry_t;
  candidate: entry_t;
  load_hit: array [entry_t] of boolean;
  order: port_t;
begin
  -- decisions from registered state
  for p: port_t do
    chosen[p] := decision[p];
    commit[p] := chosen[p] != 0 & stage[p].request & grant[p];
  endfor;

  -- the decision registers loaded at this edge
  reserve_go := false;
  undefine reserve_port;
  for p: port_t do
    if !reserve_go & WantsVictim(p) then
      reserve_go := true;
      reserve_port := p;
    endif;
  endfor;
  if reserve_go then
    if !(victim_ok & Eligible(victim_ptr)) then
      reserve_go := false;
    elsif DRAIN_FIRST & exists p: port_t do Claims(p) & HitEntry(p) = victim_ptr endexists then
      reserve_go := false;
    elsif exists p: port_t do Waking(p) & stage[p].hit[victim_ptr] endexists then
      reserve_go := false;
    endif;
  endif;
  for p: port_t do
    undefine next[p];
    next[p].kind := LAST_NONE;
    if commit[p] then
      if chosen[p] = 1 then
        next[p].kind := LAST_COUNT;
        next[p].entry := HitEntry(p);
      elsif chosen[p] = 2 then
        next[p].kind := LAST_REPLACE;
        next[p].entry := HitEntry(p);
      elsif chosen[p] = 5 then
        next[p].kind := LAST_COUNT;
        next[p].entry := SettledEntry(p);
      elsif chosen[p] = 3 then
        next[p].kind := LAST_TAKE;
        next[p].entry := free_ptr;
      else
        next[p].kind := LAST_KEEP;
        next[p].entry := Reservation(p);
      endif;
      if next[p].kind != LAST_COUNT then
        next[p].qh := stage[p].qh;
        next[p].target := stage[p].target;
      endif;
    elsif Claims(p) then
      next[p].kind := LAST_CLAIM;
      next[p].entry := HitEntry(p);
    elsif reserve_go & reserve_port = p then
      next[p].kind := LAST_RESERVE;
      next[p].entry := victim_ptr;
    endif;
  endfor;

  -- checks on every commit, against the writes in flight
  for p: port_t do
    if commit[p] then
      e := next[p].entry;
      if (chosen[p] = 1 | chosen[p] = 2) & (!entry[e].valid | entry[e].qh != stage[p].qh) then
        error "write commits into another queue's entry";
      endif;
      if IsTake(next[p].kind) & entry[e].flight != 0 then
        error "entry given away with writes in flight";
      endif;
      if entry[e].flight > 0 & entry[e].flight_qh != stage[p].qh then
        error "two queues in flight under one tag";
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
      entry[e].flight := entry[e].flight + 1;
      entry[e].flight_qh := stage[p].qh;
      entry[e].flight_target := stage[p].target;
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
    if !next_victim_ok & Eligible(candidate) & !(VICTIM_PREFER & Pointed(candidate)) then
      next_victim_ok := true;
      next_victim := candidate;
    endif;
  endfor;
  for i: 1..ENTRIES do
    candidate := (victim_ptr + i) % ENTRIES;
    if !next_victim_ok & Eligible(candidate) then
      next_victim_ok := true;
      next_victim := candidate;
    endif;
  endfor;

  -- held hit vectors and loads follow the entries given by the last decision
  for x: entry_t do
    given[x] := Given(x);
    undefine given_qh[x];
    if given[x] then
      given_qh[x] := GivenQh(x);
    endif;
  endfor;
  for p: port_t do
    if stage[p].valid & !commit[p] then
      if stage[p].wait = WAIT_MAX then
        error "write starves at the decision";
      endif;
      if STARVE_CHECK & p = WATCH then
        stage[p].wait := stage[p].wait + 1;
      endif;
      if Allowed(p) & stage[p].request then
        stage[p].slip := stage[p].slip + 1;
      endif;
      stage[p].request := Allowed(p);
      stage[p].fresh := false;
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
      stage[p].request := true;
      stage[p].fresh := true;
      stage[p].wait := 0;
      stage[p].slip := 0;
    else
      stage[p].valid := false;
      undefine stage[p].qh;
      undefine stage[p].target;
      for x: entry_t do
        stage[p].hit[x] := false;
      endfor;
      stage[p].request := false;
      stage[p].fresh := false;
      stage[p].wait := 0;
      stage[p].slip := 0;
    endif;
  endfor;

  -- the entries take the last decision and this cycle's acks
  for x: entry_t do
    withdraw[x] := false;
    claimed[x] := false;
    undefine claim_owner[x];
    reserving[x] := false;
    retarget[x] := false;
    undefine new_target[x];
  endfor;
  for p: port_t do
    if IsCommit(last[p].kind) & last[p].kind != LAST_KEEP & Owns(p) then
      withdraw[Reservation(p)] := true;
    endif;
    if last[p].kind = LAST_REPLACE | IsTake(last[p].kind) then
      retarget[last[p].entry] := true;
      new_target[last[p].entry] := last[p].target;
    elsif last[p].kind = LAST_CLAIM & !claimed[last[p].entry] then
      claimed[last[p].entry] := true;
      claim_owner[last[p].entry] := p;
    elsif last[p].kind = LAST_RESERVE then
      reserving[last[p].entry] := true;
    endif;
  endfor;
  order := TakeOrder();
  for x: entry_t do
    if acks[x] > entry[x].count + Pending(x) then
      error "ack below zero";
    endif;
    entry[x].count := entry[x].count + Pending(x) - acks[x];
    entry[x].flight := entry[x].flight - acks[x];
    if acks[x] > 0 | entry[x].flight = 0 then
      entry[x].ack_idle := 0;
    else
      entry[x].ack_idle := entry[x].ack_idle + 1;
    endif;
    if entry[x].flight = 0 then
      undefine entry[x].flight_qh;
      undefine entry[x].flight_target;
    endif;
    drain_next := reserving[x] | claimed[x] | (entry[x].drain & !retarget[x] & !withdraw[x]);
    entry[x].reserved := reserving[x] | (entry[x].reserved & !given[x] & !withdraw[x]);
    if given[x] then
      entry[x].valid := true;
      entry[x].qh := given_qh[x];
    endif;
    if retarget[x] then
      entry[x].target := new_target[x];
    endif;
    if reserving[x] then
      entry[x].owner := ReservePort();
    elsif claimed[x] then
      entry[x].owner := claim_owner[x];
    endif;
    entry[x].drain := drain_next;
    if !drain_next then
      undefine entry[x].owner;
    endif;
  endfor;

  free_ok := next_free_ok;
  victim_ok := next_victim_ok;
  if next_free_ok then
    free_ptr := next_free;
  else
    free_ptr := ENTRIES - 1;
  endif;
  if next_victim_ok then
    victim_ptr := next_victim;
  else
    victim_ptr := ENTRIES - 1;
  endif;
  take_last := order;
  last := next;

  Decide();
end;

-- CLOCK CYCLES
ruleset g0: boolean; g1: boolean; a0: 0..ACK_BURST; a1: 0..ACK_BURST do

  rule "cycle, no new writes"
    Feasible(g0, g1, false, false, a0, a1)
  ==>
  var grant: array [port_t] of boolean; load: array [port_t] of boolean;
      q: array [port_t] of queue_t; t: array [port_t] of target_t; acks: array [entry_t] of 0..ACK_BURST;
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
        q: array [port_t] of queue_t; t: array [port_t] of target_t; acks: array [entry_t] of 0..ACK_BURST;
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
        q: array [port_t] of queue_t; t: array [port_t] of target_t; acks: array [entry_t] of 0..ACK_BURST;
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
          q: array [port_t] of queue_t; t: array [port_t] of target_t; acks: array [entry_t] of 0..ACK_BURST;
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
    stage[p].request := false;
    stage[p].fresh := false;
    stage[p].wait := 0;
    stage[p].slip := 0;
    undefine last[p];
    last[p].kind := LAST_NONE;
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

invariant "an entry is given only to a handle without one"
  forall a: entry_t do forall b: entry_t do
    (a != b & Given(a) & entry[b].valid & !Given(b)) -> GivenQh(a) != entry[b].qh
  endforall endforall;

invariant "held hit vector matches the entries"
  forall p: port_t do forall e: entry_t do
    stage[p].valid -> (stage[p].hit[e] = (entry[e].valid & entry[e].qh = stage[p].qh))
  endforall endforall;

invariant "count matches the writes in flight"
  forall e: entry_t do
    entry[e].count + Pending(e) = entry[e].flight
  endforall;

invariant "one reservation per port"
  forall p: port_t do forall a: entry_t do forall b: entry_t do
    (a < b & entry[a].reserved & entry[b].reserved) -> entry[a].owner != entry[b].owner
  endforall endforall endforall;

invariant "a port reserves only without a reservation"
  forall p: port_t do
    last[p].kind = LAST_RESERVE -> !Owns(p)
  endforall;

invariant "reserved entry has its drain set"
  forall e: entry_t do
    entry[e].reserved -> entry[e].drain
  endforall;

invariant "in-flight writes belong to the entry's queue"
  forall e: entry_t do
    entry[e].flight > 0 -> (Given(e) ? GivenQh(e) = entry[e].flight_qh : (entry[e].valid & entry[e].flight_qh = entry[e].qh))
  endforall;
