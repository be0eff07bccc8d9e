-- CLOCK CYCLES WITH THREE NEW WRITES
ruleset grants: port_set_t; acks: ack_set_t;
        q0: queue_t; t0: target_t; q1: queue_t; t1: target_t; q2: queue_t; t2: target_t do
  rule "cycle, new writes on three ports"
    Feasible(grants, PORT_SETS - 1, acks)
  ==>
  var q: array [port_t] of queue_t; t: array [port_t] of target_t;
  begin
    q[0] := q0;
    t[0] := t0;
    q[1] := q1;
    t[1] := t1;
    q[2] := q2;
    t[2] := t2;
    Clock(grants, PORT_SETS - 1, q, t, acks);
  end;
endruleset;
