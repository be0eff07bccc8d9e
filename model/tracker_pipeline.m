-- SIZES AND SWITCHES
const
  PORTS: 2;
  ENTRIES: 2;
  QUEUES: 3;
  TARGETS: 2;
  COUNT_MAX: 4;                -- the 10-bit count scaled down
  NEAR_MAX: 1;                 -- COUNT_MAX - 2 * PORTS + 1
  ACK_WAIT_MAX: 1;             -- an entry with writes in flight gets an ack within this many idle cycles
  GRANT_SLIP_MAX: 1;           -- cycles an allowed write with its request up may lose its stop
  WAIT_MAX: 60;                -- starvation bound for one write at the decision
  STARVE_CHECK: true;          -- count the cycles a write waits
  WATCH: 0;                    -- the port whose writes are counted
  ONE_HANDLE: true;            -- of the writes of one handle, only the first in take order takes an entry
  TAKE_POINTER: true;          -- newly requesting writes take first, and the pointer passes every allowed take
  OWNER_RULE: true;            -- only the drain owner commits at zero
  CLAIM_ROTATE: true;          -- of several claimers, the first after the entry's owner owns the drain
  ORDER_ROTATE: true;          -- of two targets on one entry, the first after the entry's owner goes first
  ORDER_LEAD: true;            -- only the first write in order whose rule passes sets the target
  RESERVE: true;               -- a missing write reserves a victim when full
  VICTIM_PREFER: true;         -- the victim choice skips entries that held vectors point to
  DRAIN_FIRST: true;           -- a drain claim cancels a reservation of its entry
  LAG_GUARD: true;             -- the decision after a change waits for entries that it changes
  PRECEDENCE: true;            -- a write allowed in the last cycle goes first and keeps its entry
  CHOICE_COMPACT: true;        -- the k-th write that misses takes the k-th confirmed free choice, not choice k
  RESERVE_CONFIRMED: true;     -- a write reserves when no confirmed choice is left for its rank
  GIVEN_MISS: true;            -- a held hit on an entry that the last decision gives away counts as no hit

  PORT_SETS: 1 << PORTS;       -- grants and loads, one bit per port
  ACK_SETS: 1 << ENTRIES;      -- at most one ack per entry in a cycle
  PAIRS: PORTS * (PORTS - 1) / 2;

type
  port_t: 0..PORTS-1;
  entry_t: 0..ENTRIES-1;
  queue_t: scalarset(QUEUES);
  target_t: scalarset(TARGETS);
  count_t: 0..COUNT_MAX;
  flight_t: 0..COUNT_MAX+PORTS;
  pair_t: 0..PAIRS-1;
  port_set_t: 0..PORT_SETS-1;
  ack_set_t: 0..ACK_SETS-1;
  rule_t: 0..5;                -- 0 none, 1 to 4 the rule of the plan, 5 rule 1 on the entry as the last decision leaves it
  order_t: 0..2*PORTS-1;

  -- what a port's last decision does to its entry at the next edge
  last_t: enum { LAST_NONE, LAST_COUNT, LAST_REPLACE, LAST_TAKE, LAST_KEEP, LAST_CLAIM, LAST_RESERVE };

  entry_r: record
    valid: boolean;
    qh: queue_t;
    target: target_t;
    count: count_t;            -- registered count
    drain: boolean;
    reserved: boolean;
    owner: port_t;             -- defined once the entry is given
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
    woke: boolean;             -- allowed a take in the last cycle with its request down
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
  take_ptr: port_t;            -- take order starts after this port
  reserve_last: port_t;        -- the port that reserved last
  free_ok: array [port_t] of boolean;    -- free choices registered in the previous cycle
  free_choice: array [port_t] of entry_t;
  victim_ok: boolean;          -- victim choice registered in the previous cycle
  victim_ptr: entry_t;
  decision: array [port_t] of rule_t;   -- cached function of the state above
  grant_ok: array [port_set_t] of boolean;             -- cached, as the decision
  load_ok: array [port_set_t] of array [port_set_t] of boolean;
  ack_ok: array [ack_set_t] of boolean;

-- ROUND ROBIN
-- distance of port p after port base, so base itself comes last
function After(base: port_t; p: port_t): port_t;
begin
  return (p + PORTS - base - 1) % PORTS;
end;

function InSet(set: port_set_t; p: port_t): boolean;
begin
  return (set >> p) % 2 = 1;
end;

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
-- A vector points at an entry that the last decision gives to another queue when it was loaded at the
-- edge that registered the give, or waits on a reserved entry. The bit counts as no hit, because waiting
-- for the vector to follow would cost the write its stop request.
function HeldHit(p: port_t; e: entry_t): boolean;
begin
  return stage[p].hit[e] & !(GIVEN_MISS & Given(e));
end;

function Hits(p: port_t): boolean;
begin
  return stage[p].valid & exists e: entry_t do HeldHit(p, e) endexists;
end;

function HitEntry(p: port_t): entry_t;
begin
  for e: entry_t do
    if HeldHit(p, e) then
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

function ChoiceOk(k: port_t): boolean;
begin
  return free_ok[k] & Free(free_choice[k]);
end;

-- The writes loaded or woken at the last edge take the first confirmed choices, one each, so a registered
-- choice ahead of their number may be taken at this edge. A write that waits for its stop is not counted.
function AtRisk(e: entry_t; takers: 0..PORTS): boolean;
begin
  return exists k: port_t do k < takers & free_ok[k] & free_choice[k] = e endexists;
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

-- Writes of one queue share their hit entry, so they share its owner.
function OrderKey(p: port_t): order_t;
var e: entry_t; turn: port_t;
begin
  turn := p;
  if Hits(p) then
    e := HitEntry(p);
    if ORDER_ROTATE & !isundefined(entry[e].owner) then
      turn := After(entry[e].owner, p);
    endif;
  endif;
  if PRECEDENCE & !AllowedLast(p) then
    return PORTS + turn;
  endif;
  return turn;
end;

-- The first write of the queue in order whose own rule passes sets the entry's target for the cycle.
-- Comparing the writes in pairs instead lets a write that is kept out keep out the writes behind it.
function OrderOk(p: port_t): boolean;
var lead: port_t;
begin
  lead := p;
  for other: port_t do
    if other != p & stage[other].valid & stage[other].qh = stage[p].qh & OwnAny(other) then
      if !ORDER_LEAD & OrderKey(other) < OrderKey(p) & stage[other].target != stage[p].target then
        return false;
      endif;
      if OrderKey(other) < OrderKey(lead) then
        lead := other;
      endif;
    endif;
  endfor;
  return stage[lead].target = stage[p].target;
end;

-- NEW-ENTRY TAKES
function TakeOrder(p: port_t): order_t;
begin
  if TAKE_POINTER & stage[p].woke then
    return After(take_ptr, p);
  endif;
  return PORTS + After(take_ptr, p);
end;

-- A write that takes its own reservation still counts for the writes behind it, as in the RTL, which
-- keeps the reservations out of the rank.
function Rank(p: port_t): port_t;
var n: 0..PORTS;
begin
  n := 0;
  for other: port_t do
    if other != p & Misses(other) & TakeOrder(other) < TakeOrder(p) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- the free choice taken at a rank, PORTS for none
function RankChoice(n: port_t): 0..PORTS;
var seen: 0..PORTS;
begin
  if !CHOICE_COMPACT then
    return ChoiceOk(n) ? n : PORTS;
  endif;
  seen := 0;
  for k: port_t do
    if ChoiceOk(k) then
      if seen = n then
        return k;
      endif;
      seen := seen + 1;
    endif;
  endfor;
  return PORTS;
end;

function CouldTake(p: port_t): boolean;
begin
  if !Misses(p) then
    return false;
  endif;
  return ReservationReady(p) | RankChoice(Rank(p)) < PORTS;
end;

function TakeWinner(p: port_t): boolean;
begin
  if !CouldTake(p) then
    return false;
  endif;
  return !(ONE_HANDLE & exists other: port_t do
    other != p & CouldTake(other) & stage[other].qh = stage[p].qh & TakeOrder(other) < TakeOrder(p)
  endexists);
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
  if TakeWinner(p) then
    if ReservationReady(p) then
      return 4;
    endif;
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

-- WAITING WRITES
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

-- The RTL holds off the reservation while any choice is registered at the write's rank. Port 1 can then
-- load a write onto that choice every time port 0's request is up, so port 0 never takes or reserves.
function WantsVictim(p: port_t): boolean;
begin
  if !RESERVE_CONFIRMED then
    return RESERVE & Misses(p) & !HasReservation(p) & !free_ok[Rank(p)];
  endif;
  return RESERVE & Misses(p) & !HasReservation(p) & RankChoice(Rank(p)) = PORTS;
end;

function VictimFree(): boolean;
begin
  return exists k: port_t do ChoiceOk(k) & free_choice[k] = victim_ptr endexists;
end;

-- first of a set of ports in round-robin order after base
function FirstAfter(base: port_t; set: port_set_t): port_t;
var p: port_t;
begin
  for i: 1..PORTS do
    p := (base + i) % PORTS;
    if InSet(set, p) then
      return p;
    endif;
  endfor;
  error "empty port set";
end;

-- the owner after several ports set it in one edge
function NewOwner(x: entry_t; set: port_set_t; rotate: boolean): port_t;
begin
  if rotate & !isundefined(entry[x].owner) then
    return FirstAfter(entry[x].owner, set);
  endif;
  return FirstAfter(PORTS - 1, set);
end;

-- ENVIRONMENT CHOICES OF ONE CYCLE
function GrantFeasible(grants: port_set_t): boolean;
var ready: boolean;
begin
  for p: port_t do
    ready := Allowed(p) & stage[p].request;
    if InSet(grants, p) & !ready then
      return false;
    endif;
    if !InSet(grants, p) & ready & stage[p].slip = GRANT_SLIP_MAX then
      return false;
    endif;
  endfor;
  return true;
end;

function LoadFeasible(grants: port_set_t; loads: port_set_t): boolean;
begin
  return forall p: port_t do !(InSet(loads, p) & stage[p].valid & !InSet(grants, p)) endforall;
end;

function AckFeasible(acks: ack_set_t): boolean;
var ack: boolean;
begin
  for e: entry_t do
    ack := (acks >> e) % 2 = 1;
    if ack & entry[e].flight = 0 then
      return false;
    endif;
    if entry[e].flight > 0 & entry[e].ack_idle = ACK_WAIT_MAX & !ack then
      return false;
    endif;
  endfor;
  return true;
end;

-- The guards read these tables, because every state tries several hundred rules.
procedure Prepare();
begin
  for g: port_set_t do
    grant_ok[g] := GrantFeasible(g);
    for l: port_set_t do
      load_ok[g][l] := LoadFeasible(g, l);
    endfor;
  endfor;
  for a: ack_set_t do
    ack_ok[a] := AckFeasible(a);
  endfor;
end;

function Feasible(grants: port_set_t; loads: port_set_t; acks: ack_set_t): boolean;
begin
  return grant_ok[grants] & ack_ok[acks] & load_ok[grants][loads];
end;

-- ONE CLOCK EDGE
procedure Clock(grants: port_set_t; loads: port_set_t;
                load_qh: array [port_t] of queue_t; load_target: array [port_t] of target_t;
                acks: ack_set_t);
var
  chosen: array [port_t] of rule_t;
  commit: array [port_t] of boolean;
  next: array [port_t] of last_r;
  want: port_set_t;
  reserve_go: boolean;
  reserve_port: port_t;
  e: entry_t;
  given: array [entry_t] of boolean;
  given_qh: array [entry_t] of queue_t;
  withdraw: array [entry_t] of boolean;
  claimers: array [entry_t] of port_set_t;
  setters: array [entry_t] of port_set_t;
  reserving: array [entry_t] of boolean;
  retarget: array [entry_t] of boolean;
  new_target: array [entry_t] of target_t;
  ack: 0..1;
  drain_next: boolean;
  choices: 0..PORTS;
  takers: 0..PORTS;
  next_free_ok: array [port_t] of boolean;
  next_free: array [port_t] of entry_t;
  start: entry_t;
  next_victim_ok: boolean;
  next_victim: entry_t;
  candidate: entry_t;
  next_take: port_t;
  held_back: boolean;
  other: port_t;
  load_hit: array [entry_t] of boolean;
begin
  -- decisions from registered state
  for p: port_t do
    chosen[p] := decision[p];
    commit[p] := chosen[p] != 0 & stage[p].request & InSet(grants, p);
  endfor;

  -- one reservation per cycle, after the port that reserved last
  want := 0;
  for p: port_t do
    if WantsVictim(p) then
      want := want + (1 << p);
    endif;
  endfor;
  reserve_go := want != 0;
  undefine reserve_port;
  if reserve_go then
    reserve_port := FirstAfter(reserve_last, want);
    if !(victim_ok & Eligible(victim_ptr)) | VictimFree() then
      reserve_go := false;
    elsif DRAIN_FIRST & exists p: port_t do Claims(p) & HitEntry(p) = victim_ptr endexists then
      reserve_go := false;
    elsif exists p: port_t do Waking(p) & stage[p].hit[victim_ptr] endexists then
      reserve_go := false;
    endif;
  endif;

  -- the decision registers loaded at this edge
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
        next[p].entry := free_choice[RankChoice(Rank(p))];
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

  -- the take pointer passes the allowed takes up to the first one without its request
  next_take := take_ptr;
  held_back := false;
  for i: 1..PORTS do
    other := (take_ptr + i) % PORTS;
    if TAKE_POINTER & (chosen[other] = 3 | chosen[other] = 4) then
      held_back := held_back | !stage[other].request;
      if !held_back then
        next_take := other;
      endif;
    elsif !TAKE_POINTER & commit[other] & (chosen[other] = 3 | chosen[other] = 4) then
      next_take := other;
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
      for before: port_t do
        if before < p & commit[before] & stage[before].qh = stage[p].qh & stage[before].target != stage[p].target then
          error "two targets of one queue commit in one cycle";
        endif;
      endfor;
      entry[e].flight := entry[e].flight + 1;
      entry[e].flight_qh := stage[p].qh;
      entry[e].flight_target := stage[p].target;
    endif;
  endfor;

  -- register the next free and victim choices from the state before this edge, first the entries that
  -- this decision cannot take and then those it may take, in each pass entries never given first
  takers := 0;
  for p: port_t do
    if stage[p].valid & (stage[p].fresh | stage[p].woke) then
      takers := takers + 1;
    endif;
  endfor;
  for k: port_t do
    next_free_ok[k] := false;
    undefine next_free[k];
  endfor;
  choices := 0;
  start := ENTRIES - 1;
  for k: port_t do
    if free_ok[k] then
      start := free_choice[k];
    endif;
  endfor;
  for pass: 0..1 do
    for x: entry_t do
      if choices < PORTS & !entry[x].valid & Free(x) & AtRisk(x, takers) = (pass = 1) then
        next_free_ok[choices] := true;
        next_free[choices] := x;
        choices := choices + 1;
      endif;
    endfor;
    for i: 1..ENTRIES do
      candidate := (start + i) % ENTRIES;
      if choices < PORTS & entry[candidate].valid & Free(candidate) & AtRisk(candidate, takers) = (pass = 1) then
        next_free_ok[choices] := true;
        next_free[choices] := candidate;
        choices := choices + 1;
      endif;
    endfor;
  endfor;
  next_victim_ok := false;
  undefine next_victim;
  for i: 1..ENTRIES do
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
      stage[p].woke := TAKE_POINTER & (chosen[p] = 3 | chosen[p] = 4) & !stage[p].request;
      stage[p].request := Allowed(p);
      stage[p].fresh := false;
      for x: entry_t do
        if given[x] then
          stage[p].hit[x] := given_qh[x] = stage[p].qh;
        endif;
      endfor;
    elsif InSet(loads, p) then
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
      stage[p].woke := false;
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
      stage[p].woke := false;
      stage[p].wait := 0;
      stage[p].slip := 0;
    endif;
  endfor;

  -- the entries take the last decision and this cycle's acks
  for x: entry_t do
    withdraw[x] := false;
    claimers[x] := 0;
    setters[x] := 0;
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
      setters[last[p].entry] := setters[last[p].entry] + (1 << p);
    elsif last[p].kind = LAST_CLAIM then
      claimers[last[p].entry] := claimers[last[p].entry] + (1 << p);
    elsif last[p].kind = LAST_RESERVE then
      reserving[last[p].entry] := true;
    endif;
  endfor;
  for x: entry_t do
    ack := (acks >> x) % 2;
    if ack > entry[x].count + Pending(x) then
      error "ack below zero";
    endif;
    entry[x].count := entry[x].count + Pending(x) - ack;
    entry[x].flight := entry[x].flight - ack;
    if ack > 0 | entry[x].flight = 0 then
      entry[x].ack_idle := 0;
    elsif entry[x].ack_idle < ACK_WAIT_MAX then
      entry[x].ack_idle := entry[x].ack_idle + 1;
    endif;
    if entry[x].flight = 0 then
      undefine entry[x].flight_qh;
      undefine entry[x].flight_target;
    endif;
    drain_next := reserving[x] | claimers[x] != 0 | (entry[x].drain & !retarget[x] & !withdraw[x]);
    entry[x].reserved := reserving[x] | (entry[x].reserved & !given[x] & !withdraw[x]);
    if reserving[x] then
      entry[x].owner := ReservePort();
    elsif claimers[x] != 0 then
      entry[x].owner := NewOwner(x, claimers[x], CLAIM_ROTATE);
    elsif setters[x] != 0 then
      entry[x].owner := NewOwner(x, setters[x], true);
    endif;
    if given[x] then
      entry[x].valid := true;
      entry[x].qh := given_qh[x];
    endif;
    if retarget[x] then
      entry[x].target := new_target[x];
    endif;
    entry[x].drain := drain_next;
  endfor;

  free_ok := next_free_ok;
  free_choice := next_free;
  victim_ok := next_victim_ok;
  if next_victim_ok then
    victim_ptr := next_victim;
  else
    victim_ptr := ENTRIES - 1;
  endif;
  take_ptr := next_take;
  if reserve_go then
    reserve_last := reserve_port;
  endif;
  last := next;

  Decide();
  Prepare();
end;

-- CLOCK CYCLES
-- the ports that load in a two-write cycle, at most three ports
function PairSet(pair: pair_t): port_set_t;
begin
  return 7 - (1 << (2 - pair));
end;

ruleset grants: port_set_t; acks: ack_set_t do
  rule "cycle, no new writes"
    Feasible(grants, 0, acks)
  ==>
  var q: array [port_t] of queue_t; t: array [port_t] of target_t;
  begin
    undefine q;
    undefine t;
    Clock(grants, 0, q, t, acks);
  end;

  ruleset p: port_t; q0: queue_t; t0: target_t do
    rule "cycle, new write on one port"
      Feasible(grants, 1 << p, acks)
    ==>
    var q: array [port_t] of queue_t; t: array [port_t] of target_t;
    begin
      undefine q;
      undefine t;
      q[p] := q0;
      t[p] := t0;
      Clock(grants, 1 << p, q, t, acks);
    end;
  endruleset;

  ruleset pair: pair_t; q0: queue_t; t0: target_t; q1: queue_t; t1: target_t do
    rule "cycle, new writes on two ports"
      Feasible(grants, PairSet(pair), acks)
    ==>
    var q: array [port_t] of queue_t; t: array [port_t] of target_t; first: boolean;
    begin
      undefine q;
      undefine t;
      first := true;
      for p: port_t do
        if InSet(PairSet(pair), p) then
          q[p] := first ? q0 : q1;
          t[p] := first ? t0 : t1;
          first := false;
        endif;
      endfor;
      Clock(grants, PairSet(pair), q, t, acks);
    end;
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
    stage[p].woke := false;
    stage[p].wait := 0;
    stage[p].slip := 0;
    undefine last[p];
    last[p].kind := LAST_NONE;
    free_ok[p] := false;
    undefine free_choice[p];
  endfor;
  take_ptr := PORTS - 1;
  reserve_last := PORTS - 1;
  victim_ok := false;
  victim_ptr := ENTRIES - 1;
  Decide();
  Prepare();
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

invariant "one handle is given one entry"
  forall a: entry_t do forall b: entry_t do
    (a < b & Given(a) & Given(b)) -> GivenQh(a) != GivenQh(b)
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

invariant "a write allowed in the last cycle goes first"
  forall p: port_t do forall o: port_t do
    (p != o & stage[p].valid & stage[o].valid & stage[o].qh = stage[p].qh & stage[o].target != stage[p].target
     & AllowedLast(p) & !AllowedLast(o) & OwnAny(p)) -> !Allowed(o)
  endforall endforall;

-- registered free choices that are still free, counted by entry
function ConfirmedFree(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for x: entry_t do
    if Free(x) & exists k: port_t do free_ok[k] & free_choice[k] = x endexists then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- the write's queue holds no entry once the last decision is applied
function WithoutEntry(p: port_t): boolean;
begin
  return stage[p].valid
    & !exists e: entry_t do entry[e].valid & entry[e].qh = stage[p].qh & !Given(e) endexists
    & !exists e: entry_t do Given(e) & GivenQh(e) = stage[p].qh endexists;
end;

function WithoutEntryAhead(p: port_t): 0..PORTS;
var n: 0..PORTS;
begin
  n := 0;
  for o: port_t do
    if o != p & WithoutEntry(o) & TakeOrder(o) < TakeOrder(p) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "a write whose queue has no entry takes a free one while enough choices are confirmed"
  forall p: port_t do
    (WithoutEntry(p) & !ReservationReady(p) & ConfirmedFree() > WithoutEntryAhead(p)
     & !exists o: port_t do o != p & WithoutEntry(o) & stage[o].qh = stage[p].qh & TakeOrder(o) < TakeOrder(p) endexists)
    -> Allowed(p)
  endforall;
