  typedef bit [10:0] queue_list [$];

  function automatic queue_list one_queue(bit [10:0] qh);
    queue_list list;
    list.push_back(qh);
    return list;
  endfunction

  // Two unused handles of a queue's bank, for a port that must keep reading it
  function automatic queue_list bank_fillers(bit [10:0] qh, int stop, ref bit used [int]);
    queue_list fillers;
    while (fillers.size() < 2) begin
      bit [10:0] filler;
      filler = home_queue(stop, int'(qh[1:0]));
      if (!used.exists(int'(filler))) begin
        used[int'(filler)] = 1;
        fillers.push_back(filler);
      end
    end
    return fillers;
  endfunction

  function automatic queue_list two_queues(bit [10:0] first, bit [10:0] second);
    queue_list list;
    list.push_back(first);
    list.push_back(second);
    return list;
  endfunction

  // Distinct handles, none of them in used
  function automatic queue_list fresh_queues(int count, ref bit used [int], input int stop = -1);
    queue_list list;
    while (list.size() < count) begin
      bit [10:0] qh;
      qh = stop >= 0 ? home_queue(stop) : 11'(rng.next());
      if (!used.exists(int'(qh))) begin
        used[int'(qh)] = 1;
        list.push_back(qh);
      end
    end
    return list;
  endfunction

  // An unused handle whose mirror in the other handle polarity is unused too
  function automatic bit [10:0] fresh_pair(ref bit used [int]);
    bit [10:0] qh;
    do qh = 11'(rng.next()); while (used.exists(int'(qh)) || used.exists(int'(qh ^ 11'h7FC)));
    used[int'(qh)] = 1;
    used[int'(qh ^ 11'h7FC)] = 1;
    return qh;
  endfunction

  // The learner waits at most once a cycle, so LEARN_WAITS never passes the
  // cycles since the fabric reset
  function automatic void waits_bound(bit [63:0] value);
    if (value > 64'(cycle - rise_edge)) begin
      fail($sformatf("LEARN_WAITS read %0d, %0d cycles after the fabric reset", value,
                     cycle - rise_edge));
    end
  endfunction

  // One write or a few, drained before the learner works again
  task automatic probe(int port, bit [10:0] qh, int count = 1);
    send(port, qh, count);
    wait_idle();
  endtask

  task automatic expect_progress(int port, bit [10:0] qh, longint earlier, longint at_least,
                                 string what);
    if (injected_of(port, qh) - earlier < at_least) begin
      fail($sformatf("%s: port %0d queue %0d injected %0d writes, expected at least %0d", what,
                     port, qh, injected_of(port, qh) - earlier, at_least));
    end
  endtask

  // TRACKER STEERING
  // A new queue takes a free entry. While every other entry holds a write
  // whose ack is held, the entry left free is the one it takes. The queue of
  // an entry is the one that the pins last showed with its tag.

  // Gives every entry a queue of its own
  task automatic fill_tracker(ref bit used [int]);
    queue_list list;
    bit        taken [int];

    list = fresh_queues(TRACKER_ENTRIES, used);
    foreach (list[i]) begin
      ack_hold_queue[int'(list[i])] = 1;
      send(i % PORTS, list[i]);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_injected(p);
    end
    foreach (list[i]) begin
      taken[scoreboard.queue_tag[list[i]]] = 1;
    end
    if (taken.size() != TRACKER_ENTRIES) begin
      fail($sformatf("%0d new queues with their acks held took %0d entries", TRACKER_ENTRIES,
                     taken.size()));
    end
    ack_hold_queue.delete();
    wait_idle();
  endtask

  // Every entry but one holds a write of its queue until the acks are let go
  task automatic hold_all_but(int entry);
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (e != entry) begin
        ack_hold_queue[int'(scoreboard.tag_qh[e])] = 1;
        send(e % PORTS, scoreboard.tag_qh[e]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_injected(p);
    end
  endtask

  task automatic wait_queue_idle(bit [10:0] qh, int limit = 2000);
    int waited;
    waited = 0;
    while (scoreboard.outstanding_queue(qh) != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("queue %0d still has %0d writes in flight", qh,
                       scoreboard.outstanding_queue(qh)));
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  // Lets the ack of one entry's write go, so that entry is free again
  task automatic free_entry(int entry);
    bit [10:0] qh;
    qh = scoreboard.tag_qh[entry];
    ack_hold_queue.delete(int'(qh));
    wait_queue_idle(qh);
  endtask

  // The first writes of a new queue, which must take entry
  task automatic take_entry(int entry, int port, bit [10:0] qh, int count = 1);
    send(port, qh, count);
    wait_injected(port);
    if (scoreboard.queue_tag[qh] != entry) begin
      fail($sformatf("queue %0d took entry %0d, the only free one was %0d", qh,
                     scoreboard.queue_tag[qh], entry));
    end
  endtask

  // WORKLOAD
  // Each port streams half as many queues as the tracker has entries, all of
  // its own stop, so twice as many handles as entries take turns. A few
  // queues of each port are trained to pairs of cores that share a slice, so
  // the snoops retrain them all the time without moving them.
  task automatic test_workload();
    queue_list queues [PORTS];
    longint    start_count;
    longint    end_count;
    longint    start_edge;
    longint    end_edge;
    realtime   start_ns;
    realtime   end_ns;
    real       per_cycle;
    real       gbps;
    int        unacked_max;
    bit [63:0] value;
    bit [63:0] drops;

    for (int stop = 0; stop < STOPS; stop++) begin
      for (int k = 0; k < 4; k++) begin
        set_slice(32 * stop + 2 * k, 32 * stop + 8 * k + 3, k[0]);
        set_slice(32 * stop + 2 * k + 1, 32 * stop + 8 * k + 3, k[0]);
      end
    end
    set_learn_ctrl(1, 2);

    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 2 * TRACKER_ENTRIES / PORTS; i++) begin
        bit [10:0] qh;
        qh = {4'(rng.next()), 2'(p), 5'(i)};
        queues[p].push_back(qh);
        if (i < TRACKER_ENTRIES / PORTS / 3) begin
          bind_queue(qh);
          snoop_pool_addr.push_back(snoop_addr_for(qh));
          snoop_pool_core_a.push_back(7'(32 * p + 2 * (i % 4)));
          snoop_pool_core_b.push_back(7'(32 * p + 2 * (i % 4) + 1));
        end
      end
    end

    // train every bound queue earlier traffic starts
    foreach (snoop_pool_addr[k]) begin
      snoop(0, snoop_pool_addr[k], snoop_pool_core_a[k]);
      snoop_gap(0, 6);
    end
    wait_snoops();
    wait_cycles(200);

    credit_delay_low = 1;
    credit_delay_high = 6;
    ack_delay_low = 4;
    ack_delay_high = 3 * TRACKER_ENTRIES / 4;
    scoreboard.registers.counter_exact[CNT_RETRAINS] = 0;
    scoreboard.registers.counter_exact[CNT_HIT_DROPS] = 0;
    scoreboard.registers.counter_exact[CNT_LEARN_WAITS] = 0;
    for (int p = 0; p < PORTS; p++) begin
      stream(p, queues[p], 1, 8, 0);
    end
    for (int s = 0; s < FEEDS; s++) begin
      snoop_pool_percent[s] = 25;
      snoop_random_percent[s] = 30;
    end
    wait_cycles(600);

    // steady window
    start_count = scoreboard.injected_all;
    start_edge = cycle;
    start_ns = $realtime;
    unacked_max = 0;
    repeat (3000) begin
      @(posedge clk);
      if (scoreboard.queues_unacked > unacked_max) begin
        unacked_max = scoreboard.queues_unacked;
      end
    end
    end_count = scoreboard.injected_all;
    end_edge = cycle;
    end_ns = $realtime;
    per_cycle = real'(end_count - start_count) / real'(end_edge - start_edge);
    gbps = real'(end_count - start_count) * 64.0 / (end_ns - start_ns);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", end_ns);
    $display("FIGURE throughput_gbps %0.2f", gbps);
    $display("workload: %0d writes in %0d cycles, %0.4f writes per cycle", end_count - start_count,
             end_edge - start_edge, per_cycle);
    $display("workload: %0d handles, at most %0d queues with writes accepted and not acknowledged",
             2 * TRACKER_ENTRIES, unacked_max);
    if (per_cycle < 3.989) begin
      fail($sformatf("workload carried %0.4f writes per cycle, below 4 ports at one write per cycle",
                     per_cycle));
    end

    // The rate is owed only while no more queues are in flight than the
    // tracker has entries. Counting from the accept overstates that number.
    if (unacked_max > TRACKER_ENTRIES) begin
      fail($sformatf("workload had %0d queues in flight, more than the %0d entries, so its rate proves nothing",
                     unacked_max, TRACKER_ENTRIES));
    end

    settle_traffic();
    counter_check(ADDR_RING_HITS, scoreboard.registers.counter[CNT_RING_HITS]);
    counter_check(ADDR_SNOOP_DROPS, scoreboard.registers.counter[CNT_SNOOP_DROPS]);
    counter_check(ADDR_STRAY_ACKS, 0);
    ring_read(ADDR_RETRAINS, value);
    if (value == 0) begin
      fail("workload retrained nothing");
    end
    ring_read(ADDR_HIT_DROPS, drops);
    $display("workload: %0d ring hits, %0d retrains, %0d hits dropped",
             scoreboard.registers.counter[CNT_RING_HITS], value, drops);
  endtask

  // LATENCY
  task automatic test_latency();
    bit [10:0] own [PORTS];
    bit [10:0] trained;
    bit used [int];

    credit_delay_low = 1;
    credit_delay_high = 4;
    scoreboard.latency_exact = 1;

    // single writes on an idle block
    for (int i = 0; i < 24; i++) begin
      int p;
      p = rng.below(PORTS);
      send(p, home_queue(rng.below(STOPS)));
      wait_injected(p);
      wait_cycles(rng.range(0, 6));
    end

    // one port at a time at full rate
    for (int p = 0; p < PORTS; p++) begin
      own[p] = home_queue(p);
      send(p, own[p], 48);
      wait_injected(p);
    end

    // all ports at once, each to its own stop
    for (int p = 0; p < PORTS; p++) begin
      send(p, own[p], 64);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_injected(p);
    end

    // an enabled queue
    trained = home_queue(1);
    bind_queue(trained);
    train(trained, 7'd70);
    send(3, trained, 32);
    wait_injected(3);

    // gaps on every port
    for (int p = 0; p < PORTS; p++) begin
      stream(p, one_queue(own[p]), 1, 1, 40, 100);
    end
    wait_idle();
    scoreboard.latency_exact = 0;
    $display("FIGURE latency_cycles %0d", scoreboard.latency_max);
  endtask

  // DISABLED QUEUES
  task automatic test_disabled();
    bit [10:0] qh;
    bit [10:0] own [PORTS];
    longint span;

    credit_delay_low = 1;
    credit_delay_high = 6;
    scoreboard.latency_exact = 1;

    // one queue at one write per cycle
    qh = home_queue(rng.below(STOPS));
    first_injection_edge[0] = -1;
    send(0, qh, 400);
    wait_injected(0);
    span = last_injection_edge[0] - first_injection_edge[0] + 1;
    if (span != 400) begin
      fail($sformatf("400 writes of disabled queue %0d took %0d cycles", qh, span));
    end

    // every port with its own queue, after one write each to allocate
    for (int p = 0; p < PORTS; p++) begin
      own[p] = home_queue(p);
      send(p, own[p]);
      wait_injected(p);
    end
    for (int p = 0; p < PORTS; p++) begin
      first_injection_edge[p] = -1;
      send(p, own[p], 300);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_injected(p);
    end
    for (int p = 0; p < PORTS; p++) begin
      span = last_injection_edge[p] - first_injection_edge[p] + 1;
      if (span != 300) begin
        fail($sformatf("port %0d: 300 writes of disabled queue %0d took %0d cycles", p, own[p], span));
      end
    end
    scoreboard.latency_exact = 0;

    // One queue on two ports shares its stop: the lower port goes first and
    // the two alternate while both have writes.
    qh = home_queue(2);
    send(3, qh);
    wait_idle();
    first_injection_edge[1] = -1;
    first_injection_edge[3] = -1;
    log_injections = 1;
    clear_log();
    send(1, qh, 200);
    send(3, qh, 200);
    wait_injected(1);
    wait_injected(3);
    log_injections = 0;
    begin
      int sent [PORTS];
      sent[1] = 0;
      sent[3] = 0;
      if (log_port.size() > 0 && log_port[0] != 1) begin
        fail($sformatf("port %0d took the first grant from port 1 on one queue", log_port[0]));
      end
      foreach (log_port[i]) begin
        if (i > 0 && log_port[i] == log_port[i - 1] && sent[1] < 200 && sent[3] < 200) begin
          fail($sformatf("stop 2 granted port %0d twice in a row while the other port waited",
                         log_port[i]));
          break;
        end
        sent[log_port[i]]++;
      end
    end
    span = (last_injection_edge[1] > last_injection_edge[3] ? last_injection_edge[1] : last_injection_edge[3])
         - (first_injection_edge[1] < first_injection_edge[3] ? first_injection_edge[1] : first_injection_edge[3]) + 1;
    if (span > 402) begin
      fail($sformatf("400 writes of one disabled queue from two ports took %0d cycles", span));
    end

    // Four ports on one stop, each with its own queue, share it in turn
    for (int p = 0; p < PORTS; p++) begin
      own[p] = home_queue(1);
      send(p, own[p]);
      wait_idle();
    end
    log_injections = 1;
    clear_log();
    for (int p = 0; p < PORTS; p++) begin
      send(p, own[p], 100);
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_injected(p);
    end
    log_injections = 0;
    begin
      int sent [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        sent[p] = 0;
      end
      for (int i = 0; i + PORTS <= log_port.size(); i += PORTS) begin
        bit seen [PORTS];
        bit all_waiting;
        all_waiting = 1;
        for (int p = 0; p < PORTS; p++) begin
          seen[p] = 0;
          all_waiting &= sent[p] + 1 < 100;
        end
        for (int k = 0; k < PORTS; k++) begin
          seen[log_port[i + k]] = 1;
          sent[log_port[i + k]]++;
        end
        if (all_waiting && !(seen[0] && seen[1] && seen[2] && seen[3])) begin
          fail($sformatf("stop 1 did not take the four ports in turn at grant %0d", i));
          break;
        end
      end
    end

    // random byte enables and many queues
    be_mode = 1;
    for (int p = 0; p < PORTS; p++) begin
      queue_list list;
      for (int i = 0; i < 6; i++) begin
        list.push_back(home_queue(rng.below(STOPS)));
      end
      stream(p, list, 1, 16, 5, 300);
    end
    wait_idle();
    be_mode = 0;
  endtask

  // Two ports write one queue at the same edge while its entry is zero. The
  // learner has moved the queue in one port's replica, and the other port
  // reads the queue's bank every cycle up to its write, so its replica still
  // holds the old target. The third port gave the entry and nothing writes
  // the queue again before the pair, so it is still the owner, and the first
  // of the pair in round-robin order after it goes first.
  task automatic same_edge_targets(int low, int high, int stale, bit [10:0] qh, int trial,
                                   ref bit used [int]);
    int        moved;
    int        third;
    int        owner;
    int        entry;
    int        first;
    int        second;
    bit        kept;
    queue_list fillers;
    bit [10:0] own;
    bit [6:0]  from_core;
    longint    accept [PORTS];
    longint    tick [PORTS];
    int        tag [PORTS];

    moved = stale == low ? high : low;
    third = 0;
    while (third == low || third == high) third++;
    fillers = bank_fillers(qh, 1, used);
    do own = home_queue(3, (int'(qh[1:0]) + 1) % 4); while (used.exists(int'(own)));
    used[int'(own)] = 1;
    from_core = 7'(20 + trial);
    bind_queue(qh);
    train(qh, from_core, 0, 30);

    send(third, qh);
    send(stale, fillers[0]);
    send(stale, fillers[1]);
    send(moved, own);
    wait_idle();
    entry = scoreboard.queue_tag[qh];
    owner = third;

    // expected order on the entry
    if ((low - owner + PORTS) % PORTS < (high - owner + PORTS) % PORTS) begin
      first = low;
      second = high;
    end else begin
      first = high;
      second = low;
    end

    clear_log();
    log_injections = 1;
    for (int i = 0; i < 40; i++) begin
      send(stale, fillers[i % 2]);
      send(moved, own);
    end
    send(stale, qh);
    send(moved, qh);
    wait_cycles(8);
    snoop(0, snoop_addr_for(qh), from_core + 7'd64);
    wait_injected(stale);
    wait_injected(moved);
    log_injections = 0;

    // The owner is known only while the queue keeps the entry that the
    // third port gave it, so no other queue may use that tag meanwhile.
    kept = 1;
    tag[low] = -1;
    tag[high] = -1;
    foreach (log_port[i]) begin
      if (log_qh[i] == int'(qh)) begin
        accept[log_port[i]] = log_accept[i];
        tick[log_port[i]] = log_tick[i];
        tag[log_port[i]] = log_tag[i];
      end else if (log_tag[i] == entry) begin
        kept = 0;
      end
    end
    if (!kept || tag[low] != entry || tag[high] != entry) begin
      fail($sformatf("queue %0d left entry %0d, which port %0d gave it, before ports %0d and %0d wrote it",
                     qh, entry, owner, low, high));
    end else if (accept[low] != accept[high]) begin
      fail($sformatf("ports %0d and %0d wrote queue %0d at edges %0d and %0d, not at one edge", low,
                     high, qh, accept[low], accept[high]));
    end else if (tick[first] >= tick[second]) begin
      fail($sformatf("queue %0d: port %0d injected at edge %0d, not after port %0d at edge %0d, the first after owner %0d",
                     qh, second, tick[second], first, tick[first], owner));
    end
    wait_idle();
  endtask

  // A write that the tracker allowed in the last cycle goes before a new
  // write of its queue with another target on another port. The owner port
  // gives the queue its entry. The waiting port reads the queue's bank every
  // cycle up to its write, so it keeps the old target, and that target's stop
  // has no credit, so its write stays allowed at the decision while the late
  // port's write arrives. The entry is zero, so the late write, with the new
  // target, is allowed by its own rule as well. Where the late port comes
  // first in round-robin order after the owner, only the order of allowed
  // writes keeps the waiting one first.
  task automatic allowed_write_first(int waiting, int late, int owner, bit [10:0] qh, int trial,
                                     ref bit used [int]);
    queue_list fillers;
    bit [10:0] spender;
    bit [6:0]  from_core;
    bit [6:0]  to_core;
    int        stop;
    int        new_stop;
    int        spent;
    int        entry;
    longint    tick [PORTS];
    int        place [PORTS];
    int        tag [PORTS];

    fillers = bank_fillers(qh, 0, used);
    from_core = 7'(32 + trial);
    to_core = from_core + 7'd64;
    stop = int'(from_core[6:5]);
    new_stop = int'(to_core[6:5]);
    do spender = home_queue(stop); while (used.exists(int'(spender)));
    used[int'(spender)] = 1;
    bind_queue(qh);
    train(qh, from_core, 0, 30);
    send(owner, qh);
    send(waiting, fillers[0]);
    send(waiting, fillers[1]);
    send(owner, spender);
    wait_idle();
    entry = scoreboard.queue_tag[qh];

    // the old target's stop spends its credits
    credit_hold[stop] = 1;
    clear_log();
    log_injections = 1;
    send(owner, spender, INITIAL_CREDITS);
    wait_injected(owner);
    log_injections = 0;
    spent = 0;
    foreach (log_port[i]) begin
      if (log_qh[i] == int'(spender) && log_stop[i] == stop) begin
        spent++;
      end
    end
    if (spent != INITIAL_CREDITS) begin
      fail($sformatf("queue %0d spent %0d of the %0d credits of stop %0d", spender, spent,
                     INITIAL_CREDITS, stop));
    end

    for (int i = 0; i < 40; i++) begin
      send(waiting, fillers[i % 2]);
    end
    send(waiting, qh);
    tick[waiting] = -1;
    tick[late] = -1;
    wait_cycles(8);
    snoop(0, snoop_addr_for(qh), to_core);
    wait_cycles(60);
    if (scoreboard.pending[waiting].size() != 1 || scoreboard.pending[waiting][0].qh != qh) begin
      fail($sformatf("queue %0d: port %0d's write was not waiting when port %0d's write came", qh,
                     waiting, late));
    end
    clear_log();
    log_injections = 1;
    send(late, qh);
    wait_cycles(30);
    credit_hold[stop] = 0;
    wait_injected(waiting);
    wait_injected(late);
    log_injections = 0;

    foreach (log_port[i]) begin
      if (log_qh[i] == int'(qh)) begin
        tick[log_port[i]] = log_tick[i];
        place[log_port[i]] = log_stop[i];
        tag[log_port[i]] = log_tag[i];
      end
    end
    if (tick[waiting] < 0 || tick[late] < 0) begin
      fail($sformatf("queue %0d: the writes of ports %0d and %0d were not both seen", qh, waiting,
                     late));
    end else if (tick[late] <= tick[waiting]) begin
      fail($sformatf("queue %0d: port %0d's new write went at edge %0d, before port %0d's allowed write at edge %0d",
                     qh, late, tick[late], waiting, tick[waiting]));
    end else if (place[waiting] != stop || place[late] != new_stop) begin
      fail($sformatf("queue %0d: ports %0d and %0d went to stops %0d and %0d, not to the old target's %0d and the new target's %0d",
                     qh, waiting, late, place[waiting], place[late], stop, new_stop));
    end else if (tag[waiting] != entry || tag[late] != entry) begin
      fail($sformatf("queue %0d: ports %0d and %0d wrote entries %0d and %0d, not entry %0d, which port %0d gave it",
                     qh, waiting, late, tag[waiting], tag[late], entry, owner));
    end
    wait_idle();
  endtask

  // ALLOWED WRITE FIRST
  // The order of allowed writes for every ordered pair of ports. The entry's
  // owner is the port just before the late one, so the late port comes first
  // in round-robin order after the owner and only the order of allowed writes
  // keeps the waiting one first. When the late port is the one after the
  // waiting port, the waiting port is the owner.
  task automatic test_allowed_first();
    bit used [int];
    bit [10:0] qh;
    int trial;
    int owner;

    set_learn_ctrl(1, 1);
    ack_delay_low = 20;
    ack_delay_high = 60;
    trial = 0;
    for (int waiting = 0; waiting < PORTS; waiting++) begin
      for (int late = 0; late < PORTS; late++) begin
        if (late != waiting) begin
          qh = fresh_pair(used);
          owner = (late + PORTS - 1) % PORTS;
          allowed_write_first(waiting, late, owner, qh, trial, used);
          allowed_write_first(waiting, late, owner, qh ^ 11'h7FC, trial + 1, used);
          trial += 2;
        end
      end
    end
    set_learn_ctrl(1, 3);
  endtask

  // OWNER ORDER ON EVERY ENTRY
  // After a fabric reset each new queue takes an entry that was never given,
  // so one new queue per entry covers the tracker. The giving port's write
  // has the queue's home target and its ack is held. The learner then moves
  // the queue, and all four ports write it at one edge with the new target,
  // so all four claim the drain. The first of them after the owner becomes
  // the owner and must commit first once the ack returns. With the giving
  // port among the claimers, every wrong owner changes which port that is.
  task automatic owner_trial(int giver, bit [10:0] qh, int trial, ref bit given [int]);
    bit [6:0] core;
    int       entry;
    int       first;
    int       earliest;
    longint   tick [PORTS];
    longint   accept [PORTS];
    int       tag [PORTS];
    bit [7:0] place [PORTS];
    string    what;

    what = $sformatf("owner trial %0d, queue %0d given by port %0d", trial, qh, giver);
    if (!traffic_idle()) begin
      fail($sformatf("%s: writes still in flight before the give", what));
      finish_run();
    end
    do core = 7'(rng.next()); while (core[6:5] == qh[6:5]);
    bind_queue(qh);

    // give
    ack_hold_queue[int'(qh)] = 1;
    clear_log();
    log_injections = 1;
    send(giver, qh);
    wait_injected(giver);
    if (log_port.size() != 1 || log_qh[0] != int'(qh) ||
        log_place[0] != {1'b0, qhash(qh)}) begin
      fail($sformatf("%s: the give was not one write to the home slice %0d", what, qhash(qh)));
      finish_run();
    end
    entry = log_tag[0];
    if (given.exists(entry)) begin
      fail($sformatf("%s: took entry %0d again while %0d entries were never given", what, entry,
                     TRACKER_ENTRIES - given.size()));
      finish_run();
    end
    given[entry] = 1;
    what = $sformatf("%s on entry %0d", what, entry);

    // move, then four claims at one edge
    train(qh, core, trial % FEEDS, 30);
    if (scoreboard.pending_total() != 0 || ack_tag_list.size() != 1) begin
      fail($sformatf("%s: %0d writes pending and %0d acks due before the claims, expected 0 and 1",
                     what, scoreboard.pending_total(), ack_tag_list.size()));
      finish_run();
    end
    clear_log();
    for (int p = 0; p < PORTS; p++) begin
      send(p, qh);
      tick[p] = -1;
    end
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      if (scoreboard.pending[p].size() != 1) begin
        fail($sformatf("%s: port %0d's write was not waiting at the drain", what, p));
        finish_run();
      end
    end
    if (log_port.size() != 0) begin
      fail($sformatf("%s: a write was injected before the ack of the give returned", what));
      finish_run();
    end
    ack_hold_queue.delete(int'(qh));
    for (int p = 0; p < PORTS; p++) begin
      wait_injected(p);
    end
    log_injections = 0;

    foreach (log_port[i]) begin
      tick[log_port[i]] = log_tick[i];
      accept[log_port[i]] = log_accept[i];
      tag[log_port[i]] = log_tag[i];
      place[log_port[i]] = log_place[i];
    end
    if (log_port.size() != PORTS) begin
      fail($sformatf("%s: %0d injections logged, expected %0d", what, log_port.size(), PORTS));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (tick[p] < 0) begin
        fail($sformatf("%s: port %0d's write was not seen", what, p));
      end else if (accept[p] != accept[0]) begin
        fail($sformatf("%s: ports 0 and %0d accepted at edges %0d and %0d, not at one edge", what,
                       p, accept[0], accept[p]));
      end else if (tag[p] != entry || place[p] != {1'b0, core}) begin
        fail($sformatf("%s: port %0d wrote entry %0d and slice %0d, not entry %0d and core %0d's slice",
                       what, p, tag[p], place[p], entry, core));
      end
    end

    // the claim after the giving port, ahead of the other three
    first = (giver + 1) % PORTS;
    earliest = first;
    for (int p = 0; p < PORTS; p++) begin
      if (p != first && tick[p] <= tick[earliest]) begin
        earliest = p;
      end
    end
    if (earliest != first) begin
      fail($sformatf("%s: port %0d injected first at edge %0d, not port %0d (edge %0d), the first claim after owner %0d",
                     what, earliest, tick[earliest], first, tick[first], giver));
    end
    wait_idle();
  endtask

  task automatic owner_every_entry(ref bit used [int]);
    bit        given [int];
    queue_list list;

    fabric_reset(4);
    set_learn_ctrl(1, 1);
    list = fresh_queues(TRACKER_ENTRIES, used);
    foreach (list[i]) begin
      owner_trial(i % PORTS, list[i], i, given);
    end
    $display("owner order: %0d new queues on %0d entries", list.size(), given.size());
  endtask

  // MIGRATION
  task automatic test_migrate();
    bit [10:0] qh;
    bit [10:0] other;
    bit [10:0] stream_qh;
    bit [6:0]  cores [$];
    longint    earlier [PORTS];
    bit [63:0] value;

    set_learn_ctrl(1, 1);
    ack_delay_low = 20;
    ack_delay_high = 60;

    // One port, enabled across stops and back. A port that streams one
    // queue reuses its entry and leaves the bank to the learner.
    for (int port = 0; port < PORTS; port++) begin
      qh = home_queue(0, port);
      bind_queue(qh);
      train(qh, 7'd10);
      stream(port, one_queue(qh), 1, 1);
      wait_cycles(200);
      cores = '{7'd70, 7'd40, 7'd10, 7'd100};
      foreach (cores[i]) begin
        earlier[port] = injected_of(port, qh);
        snoop(i % 2, snoop_addr_for(qh), cores[i]);
        wait_snoops();
        wait_cycles(300);
        expect_progress(port, qh, earlier[port], 100, "one-port migration");
      end
      stop_streams();
      wait_idle();
    end

    // home target to an enabled one while streaming
    qh = home_queue(3, 1);
    bind_queue(qh);
    stream(1, one_queue(qh), 1, 1);
    wait_cycles(200);
    earlier[1] = injected_of(1, qh);
    snoop(1, snoop_addr_for(qh), 7'd20);
    wait_snoops();
    wait_cycles(300);
    expect_progress(1, qh, earlier[1], 100, "home to enabled");
    stop_streams();
    wait_idle();

    // Two ports on one queue. The busy port reads the bank every cycle with
    // alternating handles, so the learner cannot reach its replica until it
    // stalls. The other port joins after the move with the new target, and
    // the two must take turns at the drain instead of one starving.
    for (int order = 0; order < 2; order++) begin
      int busy_port;
      int mover;
      busy_port = order == 0 ? 1 : 0;
      mover = order == 0 ? 0 : 3;
      qh = home_queue(1, 2);
      other = qh ^ 11'h010;
      bind_queue(qh);
      train(qh, 7'(12 + order));
      scoreboard.affinity.settle_cycles = 100000;
      stream(busy_port, two_queues(qh, other), 1, 1, 0, -1, 1);
      wait_cycles(100);
      snoop(0, snoop_addr_for(qh), 7'(75 + order));
      wait_snoops();
      wait_cycles(60);
      stream(mover, one_queue(qh), 1, 1);
      earlier[mover] = injected_of(mover, qh);
      earlier[busy_port] = injected_of(busy_port, qh);
      wait_cycles(2500);
      expect_progress(mover, qh, earlier[mover], 10, "drain owner");
      expect_progress(busy_port, qh, earlier[busy_port], 10, "drain owner");
      ring_read(ADDR_LEARN_WAITS, value);
      if (value == 0) begin
        fail("the learner never waited for a busy bank");
      end
      waits_bound(value);
      stop_streams();
      wait_idle();
      scoreboard.affinity.settle_cycles = 400;
      wait_cycles(400);
      send(busy_port, qh, 4);
      send(mover, qh, 4);
      wait_idle();
    end

    // one queue on two ports, moved back and forth
    qh = home_queue(2, 3);
    bind_queue(qh);
    train(qh, 7'd30);
    stream(0, one_queue(qh), 1, 1);
    stream(2, one_queue(qh), 1, 1);
    wait_cycles(200);
    cores = '{7'd90, 7'd30, 7'd60, 7'd110, 7'd5, 7'd45};
    foreach (cores[i]) begin
      earlier[0] = injected_of(0, qh);
      earlier[2] = injected_of(2, qh);
      snoop(i % 2, snoop_addr_for(qh), cores[i]);
      wait_snoops();
      wait_cycles(250);
      expect_progress(0, qh, earlier[0], 20, "two-port migration");
      expect_progress(2, qh, earlier[2], 20, "two-port migration");
    end
    stop_streams();
    wait_idle();

    // A migration held by its acks must leave the new stop to a port that
    // streams there at full rate.
    qh = home_queue(0, 0);
    bind_queue(qh);
    train(qh, 7'd40);
    stream_qh = home_queue(2, 1);
    stream(0, one_queue(qh), 1, 1);
    stream(1, one_queue(stream_qh), 1, 1);
    wait_cycles(200);
    ack_hold_queue[int'(qh)] = 1;
    snoop(0, snoop_addr_for(qh), 7'd80);
    wait_snoops();
    wait_cycles(40);
    earlier[1] = injected_of(1, stream_qh);
    wait_cycles(300);
    expect_progress(1, stream_qh, earlier[1], 298, "full-rate port beside a waiting migration");
    earlier[0] = injected_of(0, qh);
    ack_hold_queue[int'(qh)] = 0;
    wait_cycles(300);
    expect_progress(0, qh, earlier[0], 50, "migration after its acks");
    stop_streams();
    wait_idle();

    // one queue on two ports with two targets at one edge, both handle
    // polarities on every pair of ports
    begin
      bit used [int];
      int trial;
      int third;
      trial = 0;
      // The queues bound above have trained targets. A filler or spender that
      // drew one of them would go to its trained stop, not to the stop its
      // handle names.
      foreach (queue_page[q]) begin
        used[q] = 1;
      end
      for (int low = 0; low < PORTS; low++) begin
        for (int high = low + 1; high < PORTS; high++) begin
          qh = fresh_pair(used);
          same_edge_targets(low, high, low, qh, trial, used);
          same_edge_targets(low, high, high, qh ^ 11'h7FC, trial + 1, used);
          trial += 2;
        end
      end

      // a write allowed in the last cycle against a new write on another port;
      // with the third port as the owner, round-robin order alone puts the
      // waiting port first for (2, 0) and (3, 0), which allowed_first covers
      trial = 0;
      for (int waiting = 1; waiting < PORTS; waiting++) begin
        for (int late = 0; late < waiting; late++) begin
          qh = fresh_pair(used);
          third = 0;
          while (third == waiting || third == late) third++;
          allowed_write_first(waiting, late, third, qh, trial, used);
          allowed_write_first(waiting, late, third, qh ^ 11'h7FC, trial + 1, used);
          trial += 2;
        end
      end

      // the owner that a give sets, on every tracker entry
      owner_every_entry(used);
    end
    set_learn_ctrl(1, 3);
  endtask

  // TRACKER FULL AND COUNT LIMIT
  task automatic test_full();
    bit used [int];
    queue_list first_set;
    queue_list extra;
    queue_list busy [PORTS];
    bit [10:0] qh;
    bit [10:0] top [PORTS];
    longint last;
    longint outstanding;
    longint strays;
    int waited;

    // a queue in flight on every entry, acks held
    ack_hold_all = 1;
    first_set = fresh_queues(TRACKER_ENTRIES, used);
    foreach (first_set[i]) begin
      send(0, first_set[i]);
    end
    wait_injected(0);
    extra = fresh_queues(1, used);
    send(1, extra[0]);
    wait_cycles(300);
    if (scoreboard.pending[1].size() != 1) begin
      fail($sformatf("new queue %0d was injected while all %0d entries had writes in flight",
                     extra[0], TRACKER_ENTRIES));
    end
    ack_hold_all = 0;
    wait_injected(1, 1000);
    wait_idle();

    // Three ports keep every count above zero while port 1 brings new queues
    ack_delay_low = 40;
    ack_delay_high = 80;
    first_set = fresh_queues(TRACKER_ENTRIES, used);
    foreach (first_set[i]) begin
      busy[i % 3 == 0 ? 0 : (i % 3 == 1 ? 2 : 3)].push_back(first_set[i]);
    end
    stream(0, busy[0], 1, 3);
    stream(2, busy[2], 1, 3);
    stream(3, busy[3], 1, 3);
    wait_cycles(600);
    extra = fresh_queues(5, used);
    foreach (extra[i]) begin
      send(1, extra[i], 3);
      wait_injected(1, 4000);
    end
    stop_streams();
    wait_idle();
    ack_delay_low = 3;
    ack_delay_high = 30;

    // count near its maximum: acks of one queue held, credits flowing
    qh = home_queue(1);
    ack_hold_queue[int'(qh)] = 1;
    stream(0, one_queue(qh), 1, 1, 0, 1100);
    waited = 0;
    last = -1;
    while (injected_of(0, qh) != last) begin
      last = injected_of(0, qh);
      wait_cycles(100);
      waited += 100;
      if (waited > 3000) begin
        fail("writes of a queue with held acks never stopped");
        break;
      end
    end
    outstanding = scoreboard.outstanding_queue(qh);
    $display("full: queue %0d stopped at %0d writes in flight", qh, outstanding);
    if (outstanding < NEAR_MAX || outstanding > COUNT_MAX) begin
      fail($sformatf("queue stopped at %0d writes in flight, expected %0d to %0d", outstanding,
                     NEAR_MAX, COUNT_MAX));
    end
    wait_cycles(200);
    if (scoreboard.outstanding_queue(qh) != outstanding) begin
      fail("writes went on past the count limit");
    end
    ack_hold_queue[int'(qh)] = 0;
    wait_idle(5000);
    counter_check(ADDR_STRAY_ACKS, 0);

    // A stray ack to every entry at a count of zero is counted and leaves
    // the entry as it was
    fill_tracker(used);
    strays = scoreboard.registers.counter[CNT_STRAY_ACKS];
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      stray_tag_list.push_back(e);
      if (e % STOPS == STOPS - 1) begin
        wait_cycles(1);
      end
    end
    wait_cycles(10);
    if (scoreboard.registers.counter[CNT_STRAY_ACKS] - strays != TRACKER_ENTRIES) begin
      fail($sformatf("%0d stray acks sent to %0d entries",
                     scoreboard.registers.counter[CNT_STRAY_ACKS] - strays, TRACKER_ENTRIES));
    end
    counter_check(ADDR_STRAY_ACKS, scoreboard.registers.counter[CNT_STRAY_ACKS]);
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      send(e % PORTS, scoreboard.tag_qh[e], 2);
    end
    wait_idle(3000);

    // Every port takes every entry for a new queue whose target has every
    // slice bit set, and streams into it from the first write on. A fresh
    // queue takes the entry last, so the four handles have none afterwards.
    for (int p = 0; p < PORTS; p++) begin
      do begin
        top[p] = 11'(rng.next());
        top[p][6:0] = 7'h7F ^ {3'b000, top[p][10:7]};
      end while (used.exists(int'(top[p])));
      used[int'(top[p])] = 1;
    end
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      hold_all_but(e);
      scoreboard.latency_exact = 1;
      for (int p = 0; p < PORTS; p++) begin
        take_entry(e, p, top[p], 4);
        wait_queue_idle(top[p]);
      end
      scoreboard.latency_exact = 0;
      extra = fresh_queues(1, used);
      take_entry(e, e % PORTS, extra[0]);
      ack_hold_queue.delete();
      wait_idle();
    end

    scarce_free_entries(used);

    // Every entry must come round as the victim of some reservation
    victims_all_round(used);

    // Exact victim order past an entry that is not preferred
    for (int trial = 0; trial < 2; trial++) begin
      victim_order(trial, used);
    end
  endtask

  // SCARCE FREE ENTRIES
  // Every entry outside a spare set holds a write whose ack is held. New
  // queues on as many ports as there are spare entries, up to four, arrive
  // at one edge, each for a stop of its own. There is a free entry for each,
  // so all must leave within 40 cycles, on distinct spare entries.
  task automatic scarce_trial(bit spare [int], ref bit used [int], ref int longest);
    queue_list fresh;
    int        offered;
    int        waited;
    int        done;
    bit        tags [int];
    string     pattern;

    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (!spare.exists(e)) begin
        ack_hold_queue[int'(scoreboard.tag_qh[e])] = 1;
        send(e % PORTS, scoreboard.tag_qh[e]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_injected(p);
    end
    wait_cycles(rng.range(2, 6));

    offered = spare.size() < PORTS ? spare.size() : PORTS;
    clear_log();
    log_injections = 1;
    for (int p = 0; p < offered; p++) begin
      queue_list one;
      one = fresh_queues(1, used, p);
      fresh.push_back(one[0]);
      send(p, one[0]);
    end
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      done = 0;
      for (int p = 0; p < offered; p++) begin
        done += logged_index(p, fresh[p]) >= 0;
      end
    end while (done < offered && waited < 40);
    if (waited > longest) begin
      longest = waited;
    end

    pattern = "";
    foreach (spare[e]) begin
      pattern = {pattern, $sformatf(" %0d", e)};
    end
    if (done < offered) begin
      fail($sformatf("spare entries%s: %0d of %0d new queues left within 40 cycles", pattern, done,
                     offered));
    end
    for (int p = 0; p < offered; p++) begin
      int i;
      i = logged_index(p, fresh[p]);
      if (i >= 0) begin
        if (!spare.exists(log_tag[i])) begin
          fail($sformatf("spare entries%s: port %0d's new queue took entry %0d, which was busy",
                         pattern, p, log_tag[i]));
        end else if (tags.exists(log_tag[i])) begin
          fail($sformatf("spare entries%s: port %0d's new queue took entry %0d after another new queue",
                         pattern, p, log_tag[i]));
        end
        tags[log_tag[i]] = 1;
      end
    end
    log_injections = 0;
    ack_hold_queue.delete();
    wait_idle();
  endtask

  // The prefix count of the free choices works on aligned groups of four
  // entries. Every subset of every group is left spare, alone and with the
  // entry farthest from it.
  task automatic scarce_free_entries(ref bit used [int]);
    int longest;
    int trials;

    longest = 0;
    trials = 0;
    for (int base = 0; base < TRACKER_ENTRIES; base += 4) begin
      for (int subset = 1; subset < 16; subset++) begin
        for (int far = 0; far < 2; far++) begin
          bit spare [int];
          for (int k = 0; k < 4; k++) begin
            if (subset[k] && base + k < TRACKER_ENTRIES) begin
              spare[base + k] = 1;
            end
          end
          if (far == 1) begin
            spare[base < TRACKER_ENTRIES / 2 ? TRACKER_ENTRIES - 1 : 0] = 1;
          end
          scarce_trial(spare, used, longest);
          trials++;
        end
      end
    end
    $display("full: %0d spare sets, the new queues left within %0d cycles", trials, longest);
  endtask

  // With every entry in flight a new queue reserves the victim choice, which
  // moves on every cycle. A write of each entry's queue then finds the victim
  // by being the only one that waits. The reservations start at random phases
  // of the round robin, so within 800 of them every entry must be seen.
  task automatic victims_all_round(ref bit used [int]);
    bit        seen [int];
    queue_list fresh;
    int        trials;
    int        port;
    int        stuck_port;
    bit [10:0] stuck_qh;

    for (trials = 0; trials < 800 && seen.size() < TRACKER_ENTRIES; trials++) begin
      hold_all_but(-1);
      wait_cycles(rng.below(2 * TRACKER_ENTRIES));
      port = trials % PORTS;
      fresh = fresh_queues(1, used);
      ack_hold_queue[int'(fresh[0])] = 1;
      send(port, fresh[0]);
      wait_cycles(20);
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        send((port + 1 + e % (PORTS - 1)) % PORTS, scoreboard.tag_qh[e]);
      end
      wait_cycles(TRACKER_ENTRIES / (PORTS - 1) + 40);

      stuck_port = -1;
      for (int p = 0; p < PORTS; p++) begin
        if (p != port && scoreboard.pending[p].size() > 0) begin
          if (stuck_port >= 0) begin
            fail("writes of two entries wait behind one reservation");
          end
          stuck_port = p;
          stuck_qh = scoreboard.pending[p][0].qh;
        end
      end
      if (stuck_port < 0) begin
        fail("no write waited for a reserved entry while every entry was in flight");
        break;
      end
      seen[scoreboard.queue_tag[stuck_qh]] = 1;
      ack_hold_queue.delete();
      wait_idle();
    end
    $display("full: %0d entries seen as victims in %0d reservations", seen.size(), trials);
    if (seen.size() < TRACKER_ENTRIES) begin
      for (int e = 0; e < TRACKER_ENTRIES; e++) begin
        if (!seen.exists(e)) begin
          fail($sformatf("entry %0d was never the victim in %0d reservations", e, trials));
          break;
        end
      end
    end
  endtask

  // The entry reached from entry from after the given number of steps of the
  // victim round robin, which passes over the entries in left_out
  function automatic int victim_step(int from, int steps, bit left_out [int]);
    int entry;
    entry = from;
    for (int s = 0; s < steps; s++) begin
      do entry = (entry + 1) % TRACKER_ENTRIES; while (left_out.exists(entry));
    end
    return entry;
  endfunction

  // VICTIM ORDER
  // A write of entry 31's queue waits for a credit at its decision, so its
  // held hit vector keeps 31 out of the preferred entries and the choice goes
  // from 30 straight to 32. Two reservations whose writes are accepted k
  // cycles apart must find victims k steps apart in that round robin.
  task automatic victim_order(int trial, ref bit used [int]);
    int        skipped;
    bit [10:0] skipped_qh;
    int        stop;
    queue_list fresh;
    longint    accepted [2];
    int        steps;
    int        low;
    int        high;
    int        victim [2];
    int        expected;
    bit        left_out [int];
    int        waited;

    skipped = 31;
    hold_all_but(-1);
    wait_cycles(10);

    // the skipped entry's stop spends its credits, then one more write waits
    skipped_qh = scoreboard.tag_qh[skipped];
    stop = int'(scoreboard.tag_place[skipped][6:5]);
    credit_hold[stop] = 1;
    send(0, skipped_qh, INITIAL_CREDITS);
    wait_injected(0);
    send(0, skipped_qh);
    wait_cycles(30);
    if (scoreboard.pending[0].size() != 1) begin
      fail($sformatf("victim order: %0d writes of entry %0d wait on port 0 with no credit, expected 1",
                     scoreboard.pending[0].size(), skipped));
    end

    // two new queues reserve
    fresh = fresh_queues(2, used);
    send(1, fresh[0]);
    wait_cycles(60 + 13 * trial);
    send(2, fresh[1]);
    wait_cycles(30);
    if (scoreboard.pending[1].size() != 1 || scoreboard.pending[2].size() != 1) begin
      fail("victim order: the new queues did not wait for their reservations");
      credit_hold[stop] = 0;
      ack_hold_queue.delete();
      wait_idle();
      return;
    end
    accepted[0] = scoreboard.pending[1][0].accept_edge;
    accepted[1] = scoreboard.pending[2][0].accept_edge;
    steps = int'(accepted[1] - accepted[0]);

    // Probe every entry upwards on port 0 and downwards on port 3. Each port
    // stops at the first reserved entry it meets.
    credit_hold[stop] = 0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      send(0, scoreboard.tag_qh[e]);
      send(3, scoreboard.tag_qh[TRACKER_ENTRIES - 1 - e]);
    end
    wait_cycles(TRACKER_ENTRIES + 60);
    if (scoreboard.pending[0].size() == 0 || scoreboard.pending[3].size() == 0) begin
      fail("victim order: a probe passed every entry while two were reserved");
      ack_hold_queue.delete();
      wait_idle();
      return;
    end
    low = scoreboard.queue_tag[scoreboard.pending[0][0].qh];
    high = scoreboard.queue_tag[scoreboard.pending[3][0].qh];

    // The lower victim drains alone, so the port that reserved it takes it
    ack_hold_queue.delete(int'(scoreboard.tag_qh[low]));
    waited = 0;
    while (scoreboard.queue_tag[fresh[0]] < 0 && scoreboard.queue_tag[fresh[1]] < 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (scoreboard.queue_tag[fresh[0]] == low) begin
      victim[0] = low;
      victim[1] = high;
    end else if (scoreboard.queue_tag[fresh[1]] == low) begin
      victim[0] = high;
      victim[1] = low;
    end else begin
      fail($sformatf("victim order: neither new queue took entry %0d when it drained", low));
      victim[0] = -1;
    end

    if (victim[0] >= 0) begin
      left_out[skipped] = 1;
      left_out[victim[0]] = 1;
      expected = victim_step(victim[0], steps, left_out);
      $display("full: victims %0d and %0d, %0d cycles apart", victim[0], victim[1], steps);
      if (victim[1] != expected) begin
        fail($sformatf("victim order: second victim %0d, %0d steps after victim %0d with entry %0d held, expected %0d",
                       victim[1], steps, victim[0], skipped, expected));
      end
    end
    ack_hold_queue.delete();
    wait_idle();
  endtask

  // A NEW QUEUE WRITTEN AGAIN BEHIND ITS FIRST WRITE
  // Port first writes a new queue with the last credit of its stop, and port
  // second writes the queue, or its neighbour with bit 4 inverted, gap edges
  // later. The second write waits for a credit at its decision while the
  // first one's ack is held. When the credits come back, a write of the
  // queue must go into the first one's entry, and the neighbour must take an
  // entry of its own without waiting for the ack.
  task automatic follow_trial(int first, int second, int gap, bit neighbour, bit [10:0] qh,
                              bit [10:0] filler);
    bit [10:0] later;
    int        stop;
    int        early;
    int        late;
    int        waiting;
    int        nth;

    stop = int'(qh[6:5]);
    later = neighbour ? qh ^ 11'h010 : qh;
    while (credit_due[stop].size() > 0) begin
      @(posedge clk);
    end
    wait_cycles(4);

    credit_hold[stop] = 1;
    send(first, filler, INITIAL_CREDITS - 1);
    wait_injected(first);
    ack_hold_queue[int'(qh)] = 1;
    ack_hold_queue[int'(later)] = 1;
    clear_log();
    log_injections = 1;
    send(first, qh);
    wait_cycles(gap);
    send(second, later);
    wait_cycles(20);
    waiting = scoreboard.pending[first].size();
    if (second != first) begin
      waiting += scoreboard.pending[second].size();
    end
    if (scoreboard.grants[stop] - scoreboard.credits_counted[stop] -
        scoreboard.credit_edges[stop].size() != INITIAL_CREDITS || waiting != 1) begin
      fail($sformatf("follow %0d to %0d: stop %0d did not spend its last credit on one of the two writes",
                     first, second, stop));
    end

    credit_hold[stop] = 0;
    nth = first == second && !neighbour ? 1 : 0;
    wait_logged(first, qh, 0, 40);
    wait_logged(second, later, nth, 40);
    early = logged_index(first, qh);
    late = logged_index(second, later, nth);
    if (log_accept[late] - log_accept[early] != gap) begin
      fail($sformatf("follow %0d to %0d: writes accepted %0d edges apart, expected %0d", first,
                     second, log_accept[late] - log_accept[early], gap));
    end
    if (!neighbour && log_tag[late] != log_tag[early]) begin
      fail($sformatf("follow %0d to %0d, gap %0d: queue %0d went to entries %0d and %0d", first,
                     second, gap, qh, log_tag[early], log_tag[late]));
    end
    if (neighbour && log_tag[late] == log_tag[early]) begin
      fail($sformatf("follow %0d to %0d, gap %0d: queues %0d and %0d shared entry %0d", first,
                     second, gap, qh, later, log_tag[early]));
    end
    log_injections = 0;
    ack_hold_queue.delete(int'(qh));
    ack_hold_queue.delete(int'(later));
    wait_idle();
  endtask

  // Every ordered pair of ports, gaps of 0 to 3 edges, bit 4 of the handle
  // clear and set
  task automatic follow_new_queue(ref bit used [int]);
    bit [10:0] filler [STOPS];
    queue_list fresh;

    for (int m = 0; m < STOPS; m++) begin
      fresh = fresh_queues(1, used, m);
      filler[m] = fresh[0];
    end
    credit_delay_low = 1;
    credit_delay_high = 1;
    for (int first = 0; first < PORTS; first++) begin
      for (int second = 0; second < PORTS; second++) begin
        for (int gap = first == second ? 1 : 0; gap < 4; gap++) begin
          for (int shape = 0; shape < 4; shape++) begin
            bit [10:0] qh;
            do begin
              qh = home_queue(rng.below(STOPS));
              qh[4] = shape[0];
            end while (used.exists(int'(qh)) || used.exists(int'(qh ^ 11'h010)));
            used[int'(qh)] = 1;
            used[int'(qh ^ 11'h010)] = 1;
            follow_trial(first, second, gap, shape[1], qh, filler[qh[6:5]]);
          end
        end
      end
    end
    credit_delay_low = 1;
    credit_delay_high = 6;
  endtask

  // PAUSED QUEUES AND HELD HIT VECTORS
  task automatic test_paused();
    bit used [int];
    queue_list pool;
    queue_list fresh;
    bit [10:0] paused;
    bit [10:0] filler;
    bit [10:0] late;
    longint base;

    // every entry holds a paused queue
    pool = fresh_queues(TRACKER_ENTRIES - 2, used);
    paused = home_queue(3);
    while (used.exists(int'(paused))) paused = home_queue(3);
    used[int'(paused)] = 1;
    filler = home_queue(3);
    while (used.exists(int'(filler))) filler = home_queue(3);
    used[int'(filler)] = 1;
    pool.push_back(paused);
    pool.push_back(filler);
    foreach (pool[i]) begin
      send(i % PORTS, pool[i]);
    end
    wait_idle();

    // The paused queue resumes behind a stop without credits and holds its
    // hit vector while port 1 and 2 allocate 120 new queues.
    credit_hold[3] = 1;
    base = scoreboard.injected_on_stop[3];
    send(0, filler, INITIAL_CREDITS);
    wait_cycles(60);
    if (scoreboard.injected_on_stop[3] - base != INITIAL_CREDITS) begin
      fail($sformatf("stop 3 took %0d writes on %0d credits", scoreboard.injected_on_stop[3] - base,
                     INITIAL_CREDITS));
    end
    ack_hold_queue[int'(paused)] = 1;
    send(0, paused, 2);
    wait_cycles(20);
    fresh = fresh_queues(60, used, 0);
    foreach (fresh[i]) begin
      send(1, fresh[i]);
    end
    fresh = fresh_queues(60, used, 1);
    foreach (fresh[i]) begin
      send(2, fresh[i]);
    end
    wait_injected(1);
    wait_injected(2);
    wait_cycles(40);
    credit_hold[3] = 0;
    wait_injected(0);

    // whichever queue holds the paused queue's entry now hits it
    fresh = fresh_queues(0, used);
    foreach (used[key]) begin
      if (key != int'(paused) && key != int'(filler)) begin
        fresh.push_back(11'(key));
      end
    end
    foreach (fresh[i]) begin
      send(1 + i % 3, fresh[i]);
    end
    send(0, paused, 2);
    wait_cycles(200);
    ack_hold_queue[int'(paused)] = 0;
    wait_idle();

    // A write waiting behind a stall picks up the entry that another port
    // allocates for its handle meanwhile.
    for (int trial = 0; trial < 4; trial++) begin
      credit_hold[3] = 1;
      send(0, filler, INITIAL_CREDITS);
      wait_injected(0);
      fresh = fresh_queues(1, used, trial % 3);
      late = fresh[0];
      send(0, filler);
      send(0, late, 1 + trial % 2);
      wait_cycles(10 + trial);
      ack_hold_queue[int'(late)] = 1;
      send(2, late);
      wait_injected(2);
      wait_cycles(20);
      credit_hold[3] = 0;
      wait_injected(0);
      send(1, late);
      wait_cycles(100);
      ack_hold_queue[int'(late)] = 0;
      wait_idle();
    end

    // two ports miss on one new handle in the same cycle
    for (int trial = 0; trial < 4; trial++) begin
      fresh = fresh_queues(1, used);
      ack_hold_queue[int'(fresh[0])] = 1;
      send(trial % 2, fresh[0], 3);
      send(2 + trial % 2, fresh[0], 3);
      wait_cycles(100);
      ack_hold_queue[int'(fresh[0])] = 0;
      wait_idle();
    end

    follow_new_queue(used);
  endtask

  // CREDITS, BACK-PRESSURE AND STALLED LOOKUPS
  task automatic test_credits();
    bit [10:0] starved;
    bit [10:0] flowing;
    bit [10:0] held;
    bit [10:0] neighbour;
    bit [10:0] sibling;
    bit [10:0] stalled;
    bit [10:0] other;
    longint base;
    longint earlier;
    queue_list pool;

    // one stop without credits, the others at full rate
    starved = home_queue(1);
    flowing = home_queue(0);
    send(1, starved);
    send(0, flowing);
    wait_idle();
    credit_hold[1] = 1;
    base = scoreboard.injected_on_stop[1];
    stream(1, one_queue(starved), 1, 1, 0, 200);
    stream(0, one_queue(flowing), 1, 1, 0, 400);
    wait_cycles(30);
    earlier = injected_of(0, flowing);
    wait_cycles(100);
    if (scoreboard.injected_on_stop[1] - base != INITIAL_CREDITS) begin
      fail($sformatf("stop 1 took %0d writes on %0d credits", scoreboard.injected_on_stop[1] - base,
                     INITIAL_CREDITS));
    end
    if (rp_ready[1] !== 1'b0) begin
      fail("rp1_ready high with its buffer full behind a stop without credits");
    end
    expect_progress(0, flowing, earlier, 99, "port beside a stop without credits");
    credit_hold[1] = 0;
    wait_idle();

    // slow credits throttle one stop
    credit_delay_low = 25;
    credit_delay_high = 35;
    stream(2, one_queue(home_queue(2)), 1, 1, 0, 200);
    wait_idle();
    credit_delay_low = 1;
    credit_delay_high = 6;

    // The learner writes the bank of a port whose writes wait behind a
    // stalled decision, after they have read that bank.
    set_learn_ctrl(1, 1);
    for (int trial = 0; trial < 8; trial++) begin
      int bank;
      bank = trial % 4;
      held = home_queue(1, bank);
      neighbour = home_queue(3, bank);
      while (neighbour[9:2] == held[9:2]) neighbour = home_queue(3, bank);
      sibling = held ^ 11'h400;
      stalled = home_queue(0);
      other = home_queue(2, (bank + 1) % 4);
      bind_queue(held);
      bind_queue(neighbour);
      bind_queue(sibling);
      train(held, 7'(64 + trial));
      train(neighbour, 7'(20 + trial));
      train(sibling, 7'(100 + trial));
      send(0, stalled);
      wait_idle();

      credit_hold[0] = 1;
      send(0, stalled, INITIAL_CREDITS + 1);
      wait_cycles(40);
      send(0, held);
      if (trial % 2 == 1) begin
        send(0, other);
      end
      for (int d = 0; d < trial / 2; d++) begin
        send(0, held);
      end
      wait_cycles(8 + trial);
      snoop(0, snoop_addr_for(neighbour), 7'(40 + trial));
      snoop_gap(0, trial);
      snoop(1, snoop_addr_for(sibling), 7'(10 + trial));
      wait_snoops();
      wait_cycles(150);
      credit_hold[0] = 0;
      wait_idle();
      send(0, held, 2);
      send(0, neighbour);
      send(0, sibling);
      send(2, held);
      wait_idle();
    end
    set_learn_ctrl(1, 3);

    // random credit stalls on every stop with ready checked every cycle
    for (int i = 0; i < 24; i++) begin
      pool.push_back(home_queue(i % STOPS));
    end
    for (int p = 0; p < PORTS; p++) begin
      stream(p, pool, 1, 6, 10);
    end
    for (int step = 0; step < 60; step++) begin
      credit_hold[rng.below(STOPS)] = rng.chance(50);
      wait_cycles(rng.range(10, 60));
    end
    settle_traffic();
  endtask

  // FABRIC RESET
  task automatic test_fabric_reset();
    bit used [int];
    queue_list pool;
    queue_list bound;
    bit [1:0]  answer_op;
    bit [63:0] answer_data;
    longint    sent_clk;
    longint    done_clk;
    longint    reset_start;
    int        errors_seen;
    bit [63:0] used_tag;
    queue_list half_trained;

    // configuration that the reset must undo
    set_slice(3, 99, 1);
    set_slice(127, 0, 1);
    set_learn_ctrl(1, 5);
    bound = fresh_queues(6, used);
    foreach (bound[i]) begin
      bind_queue(bound[i], 100 + i);
      snoop_pool_addr.push_back(snoop_addr_for(bound[i]));
      snoop_pool_core_a.push_back(7'd3);
      snoop_pool_core_b.push_back(7'd127);
    end
    train(bound[0], 7'd3);

    // traffic everywhere, then the reset
    pool = fresh_queues(34, used);
    foreach (bound[i]) begin
      pool.push_back(bound[i]);
    end
    for (int p = 0; p < PORTS; p++) begin
      stream(p, pool, 1, 6, 10);
    end
    for (int s = 0; s < FEEDS; s++) begin
      snoop_random_percent[s] = 30;
      snoop_pool_percent[s] = 5;
    end
    ring_through_percent = 40;
    wait_cycles(400 + rng.below(50));
    used_tag = ms_tag[0];

    reset_request = 1;
    reset_start = cycle;
    errors_seen = 0;
    wait_cycles(40);
    while (cycle < reset_start + 300) begin
      ring_access(OP_READ, 16'(rng.below(CORES)), '0, answer_op, answer_data, sent_clk, done_clk);
      if (cycle < reset_start + 300) begin
        if (answer_op != OP_ERROR) begin
          fail($sformatf("ring read sent at edge %0d during a fabric reset answered with op %0d",
                         sent_clk, answer_op));
        end
        errors_seen++;
      end
    end
    if (errors_seen == 0) begin
      fail("no ring request completed during the fabric reset");
    end

    // Snoops of stale ring-table pages during the sweep are ignored
    for (int s = 0; s < FEEDS; s++) begin
      snoop_random_percent[s] = 0;
      snoop_pool_percent[s] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      first_cycle_accepts[p] = 0;
    end
    reset_request = 0;
    for (int i = 0; i < 40; i++) begin
      snoop(i % 2, snoop_addr_for(bound[i % bound.size()]), 7'(i));
      snoop_gap(i % 2, 3);
    end
    wait_ring_cycles(6);
    ring_access(OP_READ, ADDR_LEARN_CTRL, '0, answer_op, answer_data, sent_clk, done_clk);
    if (fabric_state != S_RESET && answer_op == OP_RESPONSE && answer_data != 64'(LEARN_CTRL_RESET)) begin
      fail($sformatf("LEARN_CTRL read %h during the sweep", answer_data));
    end
    ring_access(OP_READ, ADDR_RING_TABLE + 16'd100, '0, answer_op, answer_data, sent_clk, done_clk);
    if (answer_op != OP_RESPONSE || answer_data != 0) begin
      fail($sformatf("ring-table read during the sweep answered op %0d data %h", answer_op,
                     answer_data));
    end
    wait_live();
    wait_cycles(4);
    for (int p = 0; p < PORTS; p++) begin
      if (first_cycle_accepts[p] != 1) begin
        fail($sformatf("port %0d did not accept its waiting write in the first ready cycle", p));
      end
    end
    wait_cycles(300);
    wait_snoops();

    // every register back at its reset value
    ring_check(16'd3);
    ring_check(16'd127);
    ring_check(ADDR_LEARN_CTRL);
    ring_check(ADDR_STATUS);
    for (int a = 0; a < COUNTERS; a++) begin
      ring_check(ADDR_SNOOP_DROPS + 16'(a));
    end
    foreach (bound[i]) begin
      ring_check(ADDR_RING_TABLE + 16'(100 + i));
    end
    settle_traffic();

    // stray acks after the reset count and change nothing
    stray_tag_list.push_back(int'(used_tag));
    wait_cycles(10);
    stray_tag_list.push_back(int'(rng.below(TRACKER_ENTRIES)));
    wait_cycles(10);
    counter_check(ADDR_STRAY_ACKS, 2);
    for (int p = 0; p < PORTS; p++) begin
      stream(p, pool, 1, 6, 10, 300);
    end
    wait_idle();
    counter_check(ADDR_STRAY_ACKS, 2);

    // short resets with credits withheld and acks outstanding
    for (int trial = 0; trial < 3; trial++) begin
      for (int p = 0; p < PORTS; p++) begin
        stream(p, pool, 1, 6, 10);
      end
      ack_delay_low = 50;
      ack_delay_high = 200;
      wait_cycles(150);
      credit_hold[trial + 1] = 1;
      wait_cycles(30 + 13 * trial);
      reset_request = 1;
      wait_cycles(4 + 7 * trial);
      credit_hold[trial + 1] = 0;
      reset_request = 0;
      ack_delay_low = 3;
      ack_delay_high = 30;
      wait_cycles(2);
      wait_live();
      wait_cycles(200);
      settle_traffic();
      counter_check(ADDR_STRAY_ACKS, 0);
    end

    // With the synchronizers bypassed the block still resets and runs
    ring_through_percent = 0;
    wait_ring_cycles(4);
    test_mode = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      stream(p, pool, 1, 6, 10);
    end
    set_slice(9, 41, 1);
    ring_check(16'd9);
    wait_cycles(100);
    fabric_reset(20);
    wait_cycles(200);
    ring_check(16'd9);
    ring_check(ADDR_LEARN_CTRL);
    short_reset(0, 1, pool);
    short_reset(2, 0, pool);
    wait_ring_cycles(4);
    test_mode = 1'b0;
    wait_ring_cycles(4);
    ring_through_percent = 40;
    ring_check(ADDR_STATUS);

    // A reset of two cycles, while the learner holds a word with a
    // candidate, leaves no retrain behind it
    set_learn_ctrl(1, 3);
    half_trained = fresh_queues(1, used);
    bind_queue(half_trained[0]);
    train(half_trained[0], 7'd21);
    train(half_trained[0], 7'd22);
    fabric_reset(2);
    wait_cycles(40);
    for (int a = 0; a < COUNTERS; a++) begin
      ring_check(ADDR_SNOOP_DROPS + 16'(a));
    end
    ring_check(ADDR_LEARN_CTRL);
    send(2, half_trained[0], 2);
    wait_idle();

    // One-cycle resets and pulses under a cycle, in traffic and idle
    for (int trial = 0; trial < 10; trial++) begin
      short_reset(trial % 5, trial >= 5, pool);
    end
    counter_check(ADDR_STRAY_ACKS, 0);

    // the same handles before and after a reset
    same_handle_reset(0, 12, used);
    same_handle_reset(1, 1, used);
  endtask

  task automatic register_expect(bit [15:0] addr, bit [63:0] expected, string what);
    bit [63:0] value;
    ring_read(addr, value);
    if (value != expected) begin
      fail($sformatf("%s: register %h read %h, expected %h", what, addr, value, expected));
    end
  endtask

  // Every logged injection of qh went to place on its own stop, with one tag
  function automatic void expect_places(bit [10:0] qh, bit [7:0] place, int count, string what);
    int seen;
    int tag;
    seen = 0;
    tag = -1;
    foreach (log_qh[i]) begin
      if (log_qh[i] != int'(qh)) begin
        continue;
      end
      seen++;
      if (log_place[i] != place || log_stop[i] != int'(place[6:5])) begin
        fail($sformatf("%s: port %0d write of queue %0d went to push %0d slice %0d at stop %0d, expected push %0d slice %0d at stop %0d",
                       what, log_port[i], qh, log_place[i][7], log_place[i][6:0], log_stop[i],
                       place[7], place[6:0], place[6:5]));
      end
      if (tag >= 0 && log_tag[i] != tag) begin
        fail($sformatf("%s: queue %0d took tags %0d and %0d with no other queue writing",
                       what, qh, tag, log_tag[i]));
      end
      tag = log_tag[i];
    end
    if (seen != count) begin
      fail($sformatf("%s: %0d writes of queue %0d injected, expected %0d", what, seen, qh, count));
    end
  endfunction

  // The first logged injection of port took exactly the pipeline latency
  function automatic void expect_first_latency(int port, string what);
    foreach (log_port[i]) begin
      if (log_port[i] == port) begin
        if (log_tick[i] - log_accept[i] != LATENCY) begin
          fail($sformatf("%s: port %0d write injected %0d cycles after its accept, expected %0d",
                         what, port, log_tick[i] - log_accept[i], LATENCY));
        end
        return;
      end
    end
    fail($sformatf("%s: port %0d injected nothing", what, port));
  endfunction

  // SAME HANDLES ACROSS A FABRIC RESET
  // The busy queue has writes in flight on its entry, and a second port waits
  // behind that entry's drain with a newer target. The idle queue's entry has
  // a count of zero. Both queues were trained, and the first write after the
  // reset on ports 0 to 2 has the handle that port looked up last. A port
  // that kept its last word, or a tracker that kept an entry or a count,
  // would send the write away from the home slice or hold it for acks that
  // never come. Stale acks are sent during the sweep and after the new writes
  // have drained, both times to an entry at zero.
  task automatic same_handle_reset(int trial, int low_cycles, ref bit used [int]);
    bit [10:0] busy_queue;
    bit [10:0] idle_queue;
    bit [6:0]  busy_core;    // stop 2
    bit [6:0]  busy_slice;   // stop 3, busy_core's slice before the reset
    bit [6:0]  moved_core;   // stop 3
    bit [6:0]  idle_core;    // stop 2
    int        busy_index;
    int        idle_index;
    bit [45:0] stale_snoop;
    int        stale_tag;
    longint    stale_count;
    int        stale_sent;
    bit [7:0]  busy_home;
    bit [7:0]  idle_home;
    queue_list queues;

    queues = fresh_queues(1, used, 0);
    busy_queue = queues[0];
    queues = fresh_queues(1, used, 1);
    idle_queue = queues[0];
    busy_core = 7'(70 + trial);
    busy_slice = 7'(110 + trial);
    moved_core = 7'(100 + trial);
    idle_core = 7'(90 + trial);
    busy_index = 200 + 2 * trial;
    idle_index = busy_index + 1;
    busy_home = {1'b0, qhash(busy_queue)};
    idle_home = {1'b0, qhash(idle_queue)};

    // trained targets away from the home stops
    set_learn_ctrl(1, 1);
    set_slice(busy_core, busy_slice, 1);
    bind_queue(busy_queue, busy_index);
    bind_queue(idle_queue, idle_index);
    stale_snoop = snoop_addr_for(busy_queue);
    train(busy_queue, busy_core, 0, 10);
    train(idle_queue, idle_core, 0, 400);

    // busy queue in flight on port 0, idle queue acknowledged on port 1
    clear_log();
    log_injections = 1;
    ack_hold_queue[int'(busy_queue)] = 1;
    send(0, busy_queue, 6);
    send(1, idle_queue, 4);
    wait_injected(0);
    wait_injected(1);
    wait_queue_idle(idle_queue);
    log_injections = 0;
    expect_places(busy_queue, {1'b1, busy_slice}, 6, "busy queue before the reset");
    expect_places(idle_queue, {1'b0, idle_core}, 4, "idle queue before the reset");

    // A new target on port 2 claims the drain and waits for acks
    train(busy_queue, moved_core, 1, 400);
    send(2, busy_queue, 2);
    wait_cycles(60);
    if (port_busy[2] || scoreboard.pending[2].size() != 2) begin
      fail($sformatf("port 2 holds %0d writes of queue %0d behind the drain, expected 2",
                     scoreboard.pending[2].size(), busy_queue));
    end
    stale_tag = scoreboard.queue_tag[busy_queue];
    stale_count = scoreboard.outstanding_queue(busy_queue);
    if (stale_tag < 0 || stale_count != 6) begin
      fail($sformatf("queue %0d has %0d writes in flight on entry %0d before the reset, expected 6",
                     busy_queue, stale_count, stale_tag));
    end

    // reset, with stale acks and the busy queue's next write during the sweep
    first_cycle_accepts[0] = 0;
    reset_request = 1;
    wait_cycles(low_cycles);
    reset_request = 0;
    ack_hold_queue.delete(int'(busy_queue));
    while (fabric_state != S_SWEEP) begin
      @(posedge clk);
    end
    wait_cycles(40);
    stale_sent = 0;
    for (int i = 0; i < 3; i++) begin
      stray_tag_list.push_back(stale_tag);
      stale_sent++;
      wait_cycles(2);
    end
    clear_log();
    log_injections = 1;
    send(0, busy_queue);
    wait_live();
    wait_injected(0);
    if (first_cycle_accepts[0] != 1) begin
      fail("port 0 did not take the busy queue's write at the first ready edge");
    end
    expect_first_latency(0, "busy queue after the reset");
    send(1, idle_queue);
    wait_injected(1);
    expect_first_latency(1, "idle queue after the reset");

    // both queues on their old ports and on others
    send(2, busy_queue, 3);
    send(3, busy_queue, 3);
    send(0, busy_queue, 3);
    send(3, idle_queue, 3);
    send(2, idle_queue, 3);
    send(1, idle_queue, 3);
    wait_idle(2000);
    log_injections = 0;
    expect_places(busy_queue, busy_home, 10, "busy queue after the reset");
    expect_places(idle_queue, idle_home, 10, "idle queue after the reset");
    counter_check(ADDR_STRAY_ACKS, stale_sent);

    // the rest of the stale acks, with every entry at zero
    for (int i = 3; i < stale_count; i++) begin
      stray_tag_list.push_back(stale_tag);
      stale_sent++;
      wait_cycles(2);
    end
    wait_cycles(8);
    counter_check(ADDR_STRAY_ACKS, stale_count);
    register_expect(ADDR_SLICE_MAP + 16'(busy_core), {57'h0, busy_core}, "slice map after the reset");
    register_expect(ADDR_LEARN_CTRL, 64'(LEARN_CTRL_RESET), "learner after the reset");
    register_expect(ADDR_RING_TABLE + 16'(busy_index), 64'h0, "ring table after the reset");

    // a snoop of the swept page changes nothing
    snoop(0, stale_snoop, moved_core);
    wait_snoops();
    wait_cycles(400);
    clear_log();
    log_injections = 1;
    send(0, busy_queue, 2);
    send(3, busy_queue, 2);
    wait_idle(2000);
    log_injections = 0;
    expect_places(busy_queue, busy_home, 4, "busy queue after a stale snoop");
    counter_check(ADDR_RING_HITS, 0);

    // Retrained after the reset, both move at once, which needs a count of zero
    bind_queue(busy_queue, busy_index);
    bind_queue(idle_queue, idle_index);
    train(busy_queue, busy_core, 0, 10);
    train(idle_queue, idle_core, 0, 400);
    clear_log();
    log_injections = 1;
    send(0, busy_queue, 3);
    send(2, busy_queue, 3);
    send(1, idle_queue, 3);
    send(3, idle_queue, 3);
    wait_idle(2000);
    log_injections = 0;
    expect_places(busy_queue, {1'b0, busy_core}, 6, "busy queue retrained after the reset");
    expect_places(idle_queue, {1'b0, idle_core}, 6, "idle queue retrained after the reset");
    counter_check(ADDR_RING_HITS, 2);
    retrains_check(2);
    counter_check(ADDR_STRAY_ACKS, stale_count);
  endtask

  // A one-cycle reset (shape 0) or a pulse around one rising edge, then a
  // write on every port at the first ready edge
  task automatic short_reset(int shape, bit busy, queue_list pool);
    real lead_ns [5] = '{0.0, 0.30, 0.02, 0.36, 0.01};
    real trail_ns [5] = '{0.0, 0.30, 0.02, 0.01, 0.36};

    wait_cycles(1);
    if (busy) begin
      for (int p = 0; p < PORTS; p++) begin
        stream(p, pool, 1, 6, 5);
      end
      wait_cycles(100 + rng.below(40));
    end
    for (int p = 0; p < PORTS; p++) begin
      first_cycle_accepts[p] = 0;
    end

    if (shape == 0) begin
      reset_request = 1;
      wait_cycles(1);
      reset_request = 0;
    end else begin
      pulse_lead_ns = lead_ns[shape];
      pulse_trail_ns = trail_ns[shape];
      pulse_request = 1;
      wait_cycles(1);
    end
    stop_streams();
    wait_cycles(4);
    for (int p = 0; p < PORTS; p++) begin
      if (!port_busy[p]) begin
        send(p, home_queue(p));
      end
    end

    wait_live();
    wait_cycles(4);
    for (int p = 0; p < PORTS; p++) begin
      if (first_cycle_accepts[p] != 1) begin
        fail($sformatf("port %0d took no write at the first ready edge after a %s reset", p,
                       shape == 0 ? "one-cycle" : "sub-cycle"));
      end
    end
    settle_traffic();
  endtask

  // RING RESET
  task automatic test_ring_reset();
    bit used [int];
    queue_list pool;
    ring_request request;
    ring_request probe;
    bit [63:0] value;
    bit [7:0]  old_value;
    bit [7:0]  new_value;
    longint    earlier;

    pool = fresh_queues(30, used);
    for (int p = 0; p < PORTS; p++) begin
      stream(p, pool, 1, 6, 20);
    end
    for (int s = 0; s < FEEDS; s++) begin
      snoop_random_percent[s] = 20;
    end
    ring_through_percent = 50;
    for (int c = 100; c < 112; c++) begin
      set_slice(c, c - 50, c[0]);
    end

    for (int trial = 0; trial < 12; trial++) begin
      int core;
      core = 100 + trial;
      old_value = scoreboard.registers.slice_map[core];
      new_value = 8'(rng.next());
      request = new();
      request.op = trial % 3 == 2 ? OP_READ : OP_WRITE;
      request.addr = 16'(core);
      request.data = {56'h0, new_value};
      ring_queue.push_back(request);
      while (request.sent_clk == 0) begin
        @(posedge rr_clk);
      end
      wait_ring_cycles(trial % 6);
      earlier = scoreboard.injected_all;

      @(posedge rr_clk);
      ring_reset_request = 1;
      wait_ring_cycles(1 + trial % 4);

      // a request or a passing packet in the first cycle after the reset
      probe = new();
      probe.op = OP_READ;
      probe.addr = ADDR_LEARN_CTRL;
      if (trial % 4 != 3) begin
        ring_queue.push_front(probe);
      end
      ring_first_after_reset = 1;
      ring_reset_request = 0;
      if (trial % 4 != 3) begin
        while (!probe.done && !probe.abandoned) begin
          @(posedge rr_clk);
        end
        if (!probe.done || probe.answer_op != OP_RESPONSE ||
            probe.answer_data != scoreboard.registers.read_value(ADDR_LEARN_CTRL, 1)) begin
          fail($sformatf("request in the first cycle after a ring reset: done %0d op %0d data %h",
                         probe.done, probe.answer_op, probe.answer_data));
        end
      end
      wait_ring_cycles(4);

      // the interrupted request either happened or did not
      if (request.done) begin
        if (request.op == OP_WRITE) begin
          scoreboard.registers.write(request.addr, request.data);
          scoreboard.affinity.map_write(7'(core), new_value, request.sent_clk, request.done_clk);
        end
      end else begin
        ring_read(16'(core), value);
        if (request.op == OP_WRITE && value[7:0] == new_value) begin
          scoreboard.registers.write(request.addr, request.data);
          scoreboard.affinity.map_write(7'(core), new_value, request.sent_clk, cycle);
        end else if (value[7:0] != old_value) begin
          fail($sformatf("SLICE_MAP[%0d] read %h after an interrupted request, expected %h or %h",
                         core, value, old_value, new_value));
        end
      end
      if (scoreboard.injected_all == earlier) begin
        fail("fabric traffic stopped during a ring reset");
      end
    end

    // nothing else changed
    for (int c = 100; c < 112; c++) begin
      ring_check(16'(c));
    end
    ring_check(ADDR_LEARN_CTRL);
    ring_check(ADDR_STRAY_ACKS);
    settle_traffic();
    ring_check(ADDR_SNOOP_DROPS);
    ring_check(ADDR_RING_HITS);
  endtask

  // COUNTER HIGH BITS
  // Feed 0 reads a trained queue's page every cycle with its current core,
  // while feed 1 reads the same ring bank and every ack port carries a stray
  // ack, until the counters pass bit 14. The hits change no entry, so the
  // ones dropped from the hit queue leave the model right.
  localparam int HIGH_EVENTS = 16500;

  task automatic counters_high();
    bit [10:0] qh;
    bit [63:0] value;
    int        bank;
    longint    hits;
    longint    start;

    set_learn_ctrl(1, 3);
    qh = home_queue(2);
    bind_queue(qh);
    train(qh, 7'd30);
    bank = int'(rhash(queue_page[qh]) % 8);
    for (int a = 0; a < COUNTERS; a++) begin
      ring_write(ADDR_SNOOP_DROPS + 16'(a), '0);
    end
    scoreboard.registers.counter_exact[CNT_HIT_DROPS] = 0;
    start = cycle;
    for (int i = 0; i < HIGH_EVENTS; i++) begin
      snoop(0, snoop_addr_for(qh), 7'd30);
      snoop(1, miss_addr(bank), 7'(i));
    end
    for (int i = 0; i < HIGH_EVENTS / STOPS + 1; i++) begin
      for (int m = 0; m < STOPS; m++) begin
        stray_tag_list.push_back(TRACKER_ENTRIES + rng.below(128 - TRACKER_ENTRIES));
      end
      wait_cycles(1);
    end
    wait_snoops();
    wait_cycles(20);

    hits = scoreboard.registers.counter[CNT_RING_HITS];
    if (hits < HIGH_EVENTS || scoreboard.registers.counter[CNT_SNOOP_DROPS] < HIGH_EVENTS ||
        scoreboard.registers.counter[CNT_STRAY_ACKS] < HIGH_EVENTS) begin
      fail($sformatf("counter stimulus gave %0d hits, %0d snoop drops and %0d stray acks, built for %0d each",
                     hits, scoreboard.registers.counter[CNT_SNOOP_DROPS],
                     scoreboard.registers.counter[CNT_STRAY_ACKS], HIGH_EVENTS));
    end
    ring_check(ADDR_SNOOP_DROPS);
    ring_check(ADDR_RING_HITS);
    ring_check(ADDR_STRAY_ACKS);
    ring_check(ADDR_RETRAINS);
    ring_read(ADDR_HIT_DROPS, value);
    if (value < 64'(hits / 2) || value > 64'(hits)) begin
      fail($sformatf("HIT_DROPS read %0d for %0d hits at one a cycle", value, hits));
    end
    ring_read(ADDR_LEARN_WAITS, value);
    if (value > 64'(cycle - start)) begin
      fail($sformatf("LEARN_WAITS read %0d, %0d cycles after its clear", value, cycle - start));
    end
    for (int a = 0; a < COUNTERS; a++) begin
      ring_write(ADDR_SNOOP_DROPS + 16'(a), '0);
    end
  endtask

  // REGISTER MAP
  task automatic test_regmap();
    bit [63:0] value;
    bit [15:0] addr;
    bit [10:0] qh;
    int        index;
    bit [15:0] unmapped [$];
    bit [1:0]  answer_op;
    bit [63:0] answer_data;
    longint    sent_clk;
    longint    done_clk;

    ring_through_percent = 40;

    // reset values
    for (int c = 0; c < CORES; c++) begin
      ring_check(16'(c));
    end
    ring_check(ADDR_LEARN_CTRL);
    for (int a = 0; a < COUNTERS; a++) begin
      ring_check(ADDR_SNOOP_DROPS + 16'(a));
    end
    ring_read(ADDR_STATUS, value);
    if (value != 64'h1) begin
      fail($sformatf("STATUS read %h after the sweep", value));
    end
    ring_check(ADDR_RING_TABLE);
    ring_check(ADDR_RING_TABLE + 16'd1);
    ring_check(ADDR_RING_TABLE + 16'd7);
    ring_check(ADDR_RING_TABLE + 16'd1023);
    ring_check(ADDR_RING_TABLE + 16'd2047);
    for (int i = 0; i < 12; i++) begin
      ring_check(ADDR_RING_TABLE + 16'(rng.below(RING_ENTRIES)));
    end

    // every writable field, with the unused bits set
    for (int c = 0; c < CORES; c++) begin
      ring_write(16'(c), rng.next());
    end
    for (int c = 0; c < CORES; c++) begin
      ring_check(16'(c));
    end
    for (int i = 0; i < 4; i++) begin
      ring_write(ADDR_LEARN_CTRL, rng.next());
      ring_check(ADDR_LEARN_CTRL);
    end
    ring_write(ADDR_LEARN_CTRL, 64'hFFFF_FFFF_FFFF_FEF3);
    ring_check(ADDR_LEARN_CTRL);
    for (int i = 0; i < 24; i++) begin
      index = i < 2 ? i * 2047 : rng.below(RING_ENTRIES);
      ring_write(ADDR_RING_TABLE + 16'(index), rng.next());
    end
    for (int i = 0; i < RING_ENTRIES; i += 97) begin
      ring_check(ADDR_RING_TABLE + 16'(i));
    end
    for (int i = 0; i < 24; i++) begin
      index = rng.below(RING_ENTRIES);
      ring_write(ADDR_RING_TABLE + 16'(index), rng.next() & ~64'h8000_0000_0000_0000);
      ring_check(ADDR_RING_TABLE + 16'(index));
    end

    // slice and push of a written map entry reach the stop
    set_learn_ctrl(1, 3);
    set_slice(33, 77, 1);
    set_slice(34, 2, 0);
    qh = home_queue(0);
    bind_queue(qh);
    train(qh, 7'd33);
    send(1, qh, 4);
    wait_idle();

    // counters
    for (int i = 0; i < 5; i++) begin
      int bank;
      bank = rng.below(8);
      snoop(0, miss_addr(bank), 7'd1);
      snoop(1, miss_addr(bank), 7'd2);
      snoop_gap(0, 3);
      snoop_gap(1, 3);
    end
    snoop(0, miss_addr(1), 7'd1);
    snoop(1, miss_addr(2), 7'd2);
    for (int i = 0; i < 3; i++) begin
      snoop(0, snoop_addr_for(qh), 7'd33);
      snoop_gap(0, 5);
    end
    wait_snoops();
    wait_cycles(100);
    stray_tag_list.push_back(3);
    wait_cycles(3);
    stray_tag_list.push_back(90);
    wait_cycles(3);
    stray_tag_list.push_back(TRACKER_ENTRIES + rng.below(128 - TRACKER_ENTRIES));
    wait_cycles(20);

    // two acks for one write in one cycle: one counts, one is stray
    ack_hold_queue[int'(qh)] = 1;
    send(2, qh);
    wait_injected(2);
    wait_cycles(40);
    stray_tag_list.push_back(scoreboard.queue_tag[qh]);
    ack_hold_queue.delete(int'(qh));
    wait_cycles(20);
    if (scoreboard.registers.counter[CNT_SNOOP_DROPS] != 5 || scoreboard.registers.counter[CNT_STRAY_ACKS] != 4) begin
      fail($sformatf("the counter stimulus gave %0d snoop drops and %0d stray acks, built for 5 and 4",
                     scoreboard.registers.counter[CNT_SNOOP_DROPS], scoreboard.registers.counter[CNT_STRAY_ACKS]));
    end
    for (int a = 0; a < COUNTERS; a++) begin
      addr = ADDR_SNOOP_DROPS + 16'(a);
      if (addr == ADDR_RETRAINS) begin
        retrains_check(scoreboard.registers.counter[CNT_RETRAINS]);
      end else begin
        ring_check(addr);
      end
      ring_write(addr, rng.next());
      counter_check(addr, 0);
    end

    // STATUS is read-only
    ring_access(OP_WRITE, ADDR_STATUS, 64'h0, answer_op, answer_data, sent_clk, done_clk);
    if (answer_op != OP_RESPONSE) begin
      fail($sformatf("write to STATUS answered with op %0d", answer_op));
    end
    ring_read(ADDR_STATUS, value);
    if (value != 64'h1) begin
      fail($sformatf("STATUS read %h after a write", value));
    end

    // unmapped addresses
    unmapped = '{16'h0080, 16'h00FF, 16'h0101, 16'h01FF, 16'h0206, 16'h02FF, 16'h0301,
                 16'h0FFF, 16'h1800, 16'hFFFF, 16'h8000, 16'h0200 - 16'h1};
    for (int i = 0; i < 10; i++) begin
      addr = 16'(rng.next());
      while (register_mapped(addr)) addr = 16'(rng.next());
      unmapped.push_back(addr);
    end
    foreach (unmapped[i]) begin
      ring_expect_error(OP_READ, unmapped[i]);
      ring_expect_error(OP_WRITE, unmapped[i]);
    end
    ring_check(16'd0);
    ring_check(16'd127);
    ring_check(ADDR_LEARN_CTRL);

    // A second request while one is outstanding is dropped unanswered
    for (int i = 0; i < 6; i++) begin
      ring_request intruder;
      intruder = new();
      intruder.op = i % 2 == 0 ? OP_WRITE : OP_READ;
      intruder.addr = i % 2 == 0 ? 16'(40 + i) : ADDR_LEARN_CTRL;
      intruder.data = rng.next();
      ring_intruders.push_back(intruder);
      ring_check(16'(rng.below(CORES)));
      if (ring_intruders.size() != 0) begin
        fail("no second request went out while one was outstanding");
        ring_intruders.delete();
      end
    end
    for (int c = 40; c < 46; c++) begin
      ring_check(16'(c));
    end

    // forwarding at a high packet rate
    ring_through_percent = 80;
    for (int i = 0; i < 8; i++) begin
      ring_check(16'(rng.below(CORES)));
    end
    wait_ring_cycles(100);
    ring_through_percent = 30;
    $display("regmap: %0d packets forwarded, %0d responses, %0d errors", ring_forwarded,
             ring_responses, ring_errors);

    counters_high();
  endtask

  // REPLICA ROWS
  // Two queues whose rows differ in one address bit, or that share a word,
  // keep their own entries in every bank of every port's replica.
  task automatic replica_rows(ref bit used [int]);
    queue_list pairs;
    bit [10:0] first;
    bit [10:0] second;

    for (int bank = 0; bank < 4; bank++) begin
      for (int k = 0; k < 9; k++) begin
        do begin
          first = home_queue(rng.below(STOPS), bank);
          second = first ^ (k < 8 ? 11'(4 << k) : 11'h400);
        end while (used.exists(int'(first)) || used.exists(int'(second)));
        used[int'(first)] = 1;
        used[int'(second)] = 1;
        pairs.push_back(first);
        pairs.push_back(second);
      end
    end
    foreach (pairs[i]) begin
      bind_queue(pairs[i]);
    end

    // each queue to a core of its own, so each has its own slice
    foreach (pairs[i]) begin
      snoop(0, snoop_addr_for(pairs[i]), 7'(40 + i));
      snoop_gap(0, 11);
    end
    wait_snoops();
    wait_cycles(150);
    for (int p = 0; p < PORTS; p++) begin
      foreach (pairs[i]) begin
        send(p, pairs[i]);
      end
    end
    wait_idle();
  endtask

  // LOGGED INJECTIONS BY PORT
  // Index of the nth logged injection of qh on port, or -1
  function automatic int logged_index(int port, bit [10:0] qh, int nth = 0);
    int seen;
    seen = 0;
    foreach (log_port[i]) begin
      if (log_port[i] == port && log_qh[i] == int'(qh)) begin
        if (seen == nth) begin
          return i;
        end
        seen++;
      end
    end
    return -1;
  endfunction

  task automatic wait_logged(int port, bit [10:0] qh, int nth = 0, int limit = 2000);
    int waited;
    waited = 0;
    while (logged_index(port, qh, nth) < 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d injected no write %0d of queue %0d in %0d cycles", port, nth, qh,
                       limit));
        finish_run();
      end
    end
  endtask

  function automatic void expect_logged(int port, bit [10:0] qh, int nth, bit [7:0] place,
                                        string what);
    int i;
    i = logged_index(port, qh, nth);
    if (i < 0) begin
      fail($sformatf("%s: port %0d injected no write %0d of queue %0d", what, port, nth, qh));
    end else if (log_place[i] != place) begin
      fail($sformatf("%s: port %0d write %0d of queue %0d went to push %0d slice %0d, expected push %0d slice %0d",
                     what, port, nth, qh, log_place[i][7], log_place[i][6:0], place[7],
                     place[6:0]));
    end
  endfunction

  // A port that takes a write at every edge, each with another handle than
  // the last, reads its bank at every edge. Both counts are taken just after
  // a rising edge of clk, since a ring access returns on one of rr_clk.
  task automatic expect_every_edge(int port, longint accepted, longint since, string what);
    @(posedge clk);
    if (scoreboard.accepted_total[port] - accepted != cycle - since) begin
      fail($sformatf("%s: port %0d took %0d writes in %0d cycles, so its bank was idle", what, port,
                     scoreboard.accepted_total[port] - accepted, cycle - since));
    end
  endtask

  task automatic ring_read_window(bit [15:0] addr, output bit [63:0] value,
                                  output longint sent_clk, output longint done_clk);
    bit [1:0] answer_op;
    ring_access(OP_READ, addr, '0, answer_op, value, sent_clk, done_clk);
    if (answer_op != OP_RESPONSE) begin
      fail($sformatf("read of register %h answered with op %0d", addr, answer_op));
    end
  endtask

  // LEARNER WRITE PENDING ON ONE REPLICA
  // Port 1 reads the queue's bank at every edge, so the learner's word for
  // the queue reaches the other three replicas only. Port 1 keeps the old
  // target and port 0 takes the new one, and the tracker holds port 0's write
  // until port 1's is acknowledged. A second hit waits behind the pending
  // word. One idle edge on port 1 lets the word in.
  task automatic pending_replica(ref bit used [int], input bit by_reuse);
    bit [10:0] qh;
    bit [10:0] other;
    queue_list fillers;
    int        bank;
    longint    retrains;
    longint    accepted;
    longint    since;
    longint    release_edge;
    longint    sent [2];
    longint    done [2];
    bit [63:0] waits [2];
    bit [63:0] value;
    bit [7:0]  place_a;
    bit [7:0]  place_b;
    bit [7:0]  place_x;
    bit [7:0]  place_y;
    int        i;

    // the queue from core 12 (stop 1) to 13 (stop 0), the other from 14 (stop 2) to 15 (stop 3)
    set_learn_ctrl(1, 1);
    set_slice(12, 44, 0);
    set_slice(13, 10, 0);
    set_slice(14, 80, 0);
    set_slice(15, 110, 1);
    place_a = {1'b0, 7'd44};
    place_b = {1'b0, 7'd10};
    place_x = {1'b0, 7'd80};
    place_y = {1'b1, 7'd110};

    bank = rng.below(4);
    do qh = home_queue(rng.below(STOPS), bank); while (used.exists(int'(qh)));
    used[int'(qh)] = 1;
    do other = home_queue(rng.below(STOPS), (bank + 1) % 4); while (used.exists(int'(other)));
    used[int'(other)] = 1;
    fillers = bank_fillers(qh, 1, used);
    bind_queue(qh);
    bind_queue(other);
    train(qh, 7'd12);
    train(other, 7'd14);
    send(0, qh);
    send(2, other);
    send(1, fillers[0]);
    send(1, fillers[1]);
    wait_idle();
    retrains = scoreboard.registers.counter[CNT_RETRAINS];

    // port 1 reads bank q[1:0] at every edge from here on
    scoreboard.affinity.settle_cycles = 100000;
    stream(1, fillers, 1, 1, 0, -1, 1);
    wait_cycles(20);
    accepted = scoreboard.accepted_total[1];
    since = cycle;
    clear_log();
    log_injections = 1;
    snoop(0, snoop_addr_for(qh), 7'd13);
    wait_snoops();
    wait_cycles(30);

    // the old target on port 1, then the new one on port 0
    ack_hold_queue[int'(qh)] = 1;
    send(1, qh);
    wait_logged(1, qh);
    send(0, qh);
    snoop(0, snoop_addr_for(other), 7'd15);
    wait_snoops();
    wait_cycles(30);
    send(2, other);
    wait_logged(2, other);
    expect_logged(1, qh, 0, place_a, "replica pending on port 1");
    expect_logged(2, other, 0, place_x, "hit behind a pending word");

    // counted once for the word, or once for each of the three replicas written
    ring_read(ADDR_RETRAINS, value);
    if (value != 64'(retrains * retrain_scale + (retrain_scale == 4 ? 3 : 1))) begin
      fail($sformatf("RETRAINS read %0d with one word pending on one replica, expected %0d", value,
                     retrains * retrain_scale + (retrain_scale == 4 ? 3 : 1)));
    end
    ring_read_window(ADDR_LEARN_WAITS, waits[0], sent[0], done[0]);
    wait_cycles(40);
    ring_read_window(ADDR_LEARN_WAITS, waits[1], sent[1], done[1]);
    waits_bound(waits[1]);
    if (waits[1] - waits[0] < 64'(sent[1] - done[0]) || waits[1] - waits[0] > 64'(done[1] - sent[0])) begin
      fail($sformatf("LEARN_WAITS rose by %0d between reads %0d to %0d cycles apart, with the learner waiting throughout",
                     waits[1] - waits[0], sent[1] - done[0], done[1] - sent[0]));
    end
    if (logged_index(0, qh) >= 0) begin
      fail($sformatf("queue %0d: port 0's new target went at edge %0d with port 1's write unacknowledged",
                     qh, log_tick[logged_index(0, qh)]));
    end

    // the new target goes once the old one is acknowledged
    release_edge = cycle;
    ack_hold_queue.delete(int'(qh));
    wait_logged(0, qh);
    expect_logged(0, qh, 0, place_b, "replica written on port 0");
    i = logged_index(0, qh);
    if (log_tick[i] <= release_edge) begin
      fail($sformatf("queue %0d: port 0's write went at edge %0d, before the old target's ack was let go at edge %0d",
                     qh, log_tick[i], release_edge));
    end
    expect_every_edge(1, accepted, since, "replica pending");

    // One idle edge on port 1 takes the word, and the second hit follows.
    // The edge is a pause of one cycle, or a reuse of the last handle, which
    // leaves port 1 taking a write at every edge.
    if (by_reuse) begin
      send(1, fillers[0], 2);
      send(1, qh);
    end else begin
      stream_left[1] = 0;
      while (port_busy[1] || send_queue[1].size() > 0) begin
        @(posedge clk);
      end
      send(1, qh);
      stream(1, fillers, 1, 1, 0, -1, 1);
      wait_cycles(1);
      accepted = scoreboard.accepted_total[1];
      since = cycle;
    end
    wait_logged(1, qh, 1);
    expect_logged(1, qh, 1, place_b, by_reuse ? "replica written at a reuse" :
                  "replica written in one idle cycle");
    wait_cycles(40);
    send(2, other);
    wait_logged(2, other, 1);
    expect_logged(2, other, 1, place_y, "hit taken after the pending word");
    ring_read(ADDR_LEARN_WAITS, waits[0]);
    wait_cycles(40);
    counter_check(ADDR_LEARN_WAITS, waits[0]);
    expect_every_edge(1, accepted, since, by_reuse ? "across the reuse" : "after the pause");
    stop_streams();
    log_injections = 0;
    wait_idle();
    retrains_check(retrains + 2);
    counter_check(ADDR_RING_HITS, scoreboard.registers.counter[CNT_RING_HITS]);
    scoreboard.affinity.settle_cycles = 100;
  endtask

  // RING-TABLE WRITE AFTER A SNOOP'S READ
  // Every port reads the queue's bank at every edge, so the learner holds a
  // hit on the entry that software clears meanwhile. The hit keeps the old
  // handle and retrains the queue once the ports let the bank go.
  task automatic ring_write_after_snoop(ref bit used [int]);
    bit [10:0] qh;
    queue_list fillers [PORTS];
    int        bank;
    int        index;
    bit [39:0] page;
    longint    retrains;
    longint    hits;
    longint    drops;
    longint    accepted [PORTS];
    longint    since;
    ring_request table_write;
    bit [63:0] value;
    bit [7:0]  place_a;
    bit [7:0]  place_b;

    place_a = {1'b0, 7'd44};
    place_b = {1'b0, 7'd10};
    bank = rng.below(4);
    do qh = home_queue(rng.below(STOPS), bank); while (used.exists(int'(qh)));
    used[int'(qh)] = 1;
    for (int p = 0; p < PORTS; p++) begin
      while (fillers[p].size() < 2) begin
        bit [10:0] filler;
        filler = home_queue(p, bank);
        if (!used.exists(int'(filler))) begin
          used[int'(filler)] = 1;
          fillers[p].push_back(filler);
        end
      end
    end
    bind_queue(qh);
    page = queue_page[qh];
    index = int'(rhash(page));
    train(qh, 7'd12);
    for (int p = 0; p < PORTS; p++) begin
      send(p, fillers[p][0]);
      send(p, fillers[p][1]);
    end
    send(1, qh);
    wait_idle();
    retrains = scoreboard.registers.counter[CNT_RETRAINS];
    hits = scoreboard.registers.counter[CNT_RING_HITS];
    drops = scoreboard.registers.counter[CNT_SNOOP_DROPS];

    // all four replicas read bank q[1:0] at every edge
    scoreboard.affinity.settle_cycles = 100000;
    for (int p = 0; p < PORTS; p++) begin
      stream(p, fillers[p], 1, 1, 0, -1, 1);
    end
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      accepted[p] = scoreboard.accepted_total[p];
    end
    since = cycle;
    clear_log();
    log_injections = 1;

    // The snoop goes in the cycle in which the write enters the ring, and
    // reads its bank long before the write crosses into clk.
    table_write = new();
    table_write.op = OP_WRITE;
    table_write.addr = ADDR_RING_TABLE + 16'(index);
    table_write.data = {1'b0, 12'h0, qh, page};
    ring_queue.push_back(table_write);
    while (ring_outstanding != table_write) begin
      @(posedge clk);
    end
    snoop(0, {page, 6'(rng.next())}, 7'd13);
    while (!table_write.done && !table_write.abandoned) begin
      @(posedge clk);
    end
    if (!table_write.done || table_write.answer_op != OP_RESPONSE) begin
      fail($sformatf("write to register %h not answered", table_write.addr));
    end
    scoreboard.registers.write(table_write.addr, table_write.data);

    register_expect(ADDR_RING_TABLE + 16'(index), {1'b0, 12'h0, qh, page}, "ring entry cleared");
    counter_check(ADDR_RING_HITS, hits + 1);
    counter_check(ADDR_SNOOP_DROPS, drops);
    ring_read(ADDR_RETRAINS, value);
    if (value != 64'(retrains * retrain_scale)) begin
      fail($sformatf("RETRAINS read %0d with the hit's bank busy on every port, expected %0d", value,
                     retrains * retrain_scale));
    end
    send(1, qh);
    wait_logged(1, qh);
    expect_logged(1, qh, 0, place_a, "hit held behind busy ports");
    for (int p = 0; p < PORTS; p++) begin
      expect_every_edge(p, accepted[p], since, "ring-table write after a snoop");
    end

    // released, the held hit retrains the queue with its old handle
    stop_streams();
    wait_idle();
    wait_cycles(20);
    retrains_check(retrains + 1);
    send(0, qh);
    send(3, qh);
    wait_logged(0, qh);
    wait_logged(3, qh);
    expect_logged(0, qh, 0, place_b, "held hit after the release");
    expect_logged(3, qh, 0, place_b, "held hit after the release");

    // a snoop of the cleared page misses
    snoop(0, {page, 6'(rng.next())}, 7'd14);
    wait_snoops();
    wait_cycles(100);
    counter_check(ADDR_RING_HITS, hits + 1);
    retrains_check(retrains + 1);
    send(2, qh);
    wait_logged(2, qh);
    expect_logged(2, qh, 0, place_b, "snoop of a cleared entry");
    log_injections = 0;
    wait_idle();
    scoreboard.affinity.settle_cycles = 100;
  endtask

  // LEARNER
  task automatic test_learner();
    bit [10:0] qh;
    bit [10:0] pair;
    bit [10:0] busy_a;
    bit [10:0] busy_b;
    bit [10:0] hits [$];
    bit [63:0] value;
    longint    drops;
    longint    kept;
    longint    snoop_drops;
    int        bank;
    bit        used [int];

    scoreboard.affinity.settle_cycles = 100;
    set_slice(5, 5, 0);
    set_slice(6, 38, 1);
    set_slice(7, 71, 0);
    set_slice(9, 100, 0);
    set_slice(11, 120, 1);

    // current core 5 then 6 gives 6, never 7
    qh = home_queue(1, 2);
    bind_queue(qh);
    send(0, qh, 2);
    wait_idle();
    train(qh, 7'd5);
    send(0, qh, 2);
    wait_idle();
    set_learn_ctrl(1, 1);
    train(qh, 7'd6);
    send(1, qh, 2);
    wait_idle();

    // threshold 3: two reads by 9 do nothing, a read by 6 clears them
    set_learn_ctrl(1, 3);
    train(qh, 7'd9);
    train(qh, 7'd9);
    probe(2, qh);
    train(qh, 7'd6);
    train(qh, 7'd9);
    train(qh, 7'd9);
    probe(3, qh);
    train(qh, 7'd9);
    probe(0, qh, 3);

    // threshold 0 and 15
    set_learn_ctrl(1, 0);
    train(qh, 7'd11);
    probe(1, qh);
    set_learn_ctrl(1, 15);
    for (int i = 0; i < 15; i++) begin
      train(qh, 7'd5, i % 2, 30);
      if (i == 13 || i == 14) begin
        wait_cycles(70);
        probe(2, qh);
      end
    end

    // with the learner disabled hits are counted and nothing changes
    set_learn_ctrl(0, 1);
    train(qh, 7'd7);
    train(qh, 7'd9, 1);
    probe(3, qh, 2);
    set_learn_ctrl(1, 1);

    // both halves of one word
    pair = qh ^ 11'h400;
    bind_queue(pair);
    train(pair, 7'd7);
    train(qh, 7'd9);
    train(pair, 7'd11);
    probe(0, qh);
    probe(1, pair);
    train(qh, 7'd6);
    probe(2, pair);
    probe(3, qh);

    // both feeds on one bank in one cycle: feed 1 is dropped
    snoop(0, miss_addr(int'(rhash(queue_page[qh]) % 8)), 7'd1);
    snoop(1, snoop_addr_for(qh), 7'd7);
    wait_snoops();
    wait_cycles(100);
    probe(0, qh);
    snoop(0, snoop_addr_for(pair), 7'd9);
    snoop(1, snoop_addr_for(qh), 7'd5);
    wait_snoops();
    wait_cycles(100);
    send(1, qh);
    send(1, pair);
    wait_idle();
    counter_check(ADDR_SNOOP_DROPS, scoreboard.registers.counter[CNT_SNOOP_DROPS]);
    counter_check(ADDR_RING_HITS, scoreboard.registers.counter[CNT_RING_HITS]);
    retrains_check(scoreboard.registers.counter[CNT_RETRAINS]);
    counter_check(ADDR_HIT_DROPS, 0);
    counter_check(ADDR_LEARN_WAITS, 0);

    // Software reads and writes of one ring bank each drop one snoop of a
    // feed that reads that bank every cycle.
    bank = 5;
    snoop_drops = scoreboard.registers.counter[CNT_SNOOP_DROPS];
    snoop_bank_only[0] = bank;
    snoop_random_percent[0] = 100;
    wait_cycles(20);
    for (int i = 0; i < 6; i++) begin
      int index;
      index = (rng.below(256) << 3) | bank;
      if (i % 2 == 0) begin
        ring_check(ADDR_RING_TABLE + 16'(index));
      end else begin
        ring_write(ADDR_RING_TABLE + 16'(index), {1'b0, 63'(rng.next())});
      end
    end
    wait_cycles(20);
    snoop_random_percent[0] = 0;
    snoop_bank_only[0] = -1;
    wait_cycles(20);
    counter_check(ADDR_SNOOP_DROPS, snoop_drops + 6);
    scoreboard.registers.counter[CNT_SNOOP_DROPS] = snoop_drops + 6;

    // A port reading one bank every cycle with new handles holds the
    // learner, so the hit queue fills and later hits are dropped.
    bank = 1;
    busy_a = home_queue(0, bank);
    busy_b = busy_a ^ 11'h004;
    for (int i = 0; i < 10; i++) begin
      bit [10:0] hit;
      hit = home_queue(rng.below(STOPS), bank);
      while (hit == busy_a || hit == busy_b || hit == qh || hit == pair) hit = home_queue(rng.below(STOPS), bank);
      hits.push_back(hit);
      bind_queue(hit);
    end
    stream(0, two_queues(busy_a, busy_b), 1, 1, 0, -1, 1);
    wait_cycles(50);
    scoreboard.learn_auto = 0;
    foreach (hits[i]) begin
      snoop(0, snoop_addr_for(hits[i]), 7'(20 + i));
      snoop_gap(0, 8);
    end
    wait_snoops();
    wait_cycles(100);
    ring_read(ADDR_HIT_DROPS, value);
    drops = value;
    ring_read(ADDR_LEARN_WAITS, value);
    if (value == 0) begin
      fail("LEARN_WAITS stayed zero while a port held the learner's bank");
    end
    waits_bound(value);
    if (drops < hits.size() - 6 || drops > hits.size() - 4) begin
      fail($sformatf("%0d of %0d hits dropped behind a four-entry hit queue", drops, hits.size()));
    end
    stop_streams();
    wait_idle();
    wait_cycles(200);
    scoreboard.learn_auto = 1;
    kept = hits.size() - drops;
    for (int i = 0; i < kept; i++) begin
      void'(scoreboard.affinity.learn(hits[i], 7'(20 + i), 4'd1, cycle - 150));
      scoreboard.registers.count(CNT_RETRAINS);
    end
    scoreboard.registers.counter[CNT_HIT_DROPS] = drops;
    foreach (hits[i]) begin
      send(i % PORTS, hits[i]);
    end
    wait_idle();
    retrains_check(scoreboard.registers.counter[CNT_RETRAINS]);
    counter_check(ADDR_RING_HITS, scoreboard.registers.counter[CNT_RING_HITS]);

    used[int'(qh)] = 1;
    used[int'(pair)] = 1;
    used[int'(busy_a)] = 1;
    used[int'(busy_b)] = 1;
    foreach (hits[i]) begin
      used[int'(hits[i])] = 1;
    end
    replica_rows(used);
    retrains_check(scoreboard.registers.counter[CNT_RETRAINS]);
    counter_check(ADDR_RING_HITS, scoreboard.registers.counter[CNT_RING_HITS]);

    pending_replica(used, 0);
    pending_replica(used, 1);
    ring_write_after_snoop(used);
    scoreboard.affinity.settle_cycles = 400;
  endtask

  // RANDOM MIXED TRAFFIC
  // More queues than entries, queues shared between ports, and snoops that
  // move some queues between stops, under random credit and ack stalls.
  // Snoops that hit stay sparse, so the hit queue never drops one.
  task automatic test_random(int phases = 4, int phase_cycles = 1500);
    bit used [int];
    queue_list pool;
    queue_list bound;
    bit [6:0] cores [$];

    for (int i = 0; i < 8; i++) begin
      cores.push_back(7'(rng.below(CORES)));
      set_slice(cores[i], rng.below(CORES), rng.chance(30));
    end
    set_learn_ctrl(1, rng.range(1, 3));
    pool = fresh_queues(rng.range(40, 200), used);
    for (int i = 0; i < 16; i++) begin
      bound.push_back(pool[i]);
      bind_queue(pool[i]);
      snoop_pool_addr.push_back(snoop_addr_for(pool[i]));
      snoop_pool_core_a.push_back(cores[rng.below(cores.size())]);
      snoop_pool_core_b.push_back(cores[rng.below(cores.size())]);
    end

    for (int phase = 0; phase < phases; phase++) begin
      ack_delay_low = rng.range(2, 20);
      ack_delay_high = ack_delay_low + rng.range(0, 80);
      credit_delay_low = rng.range(1, 4);
      credit_delay_high = credit_delay_low + rng.range(0, 10);
      for (int p = 0; p < PORTS; p++) begin
        queue_list mine;
        int first;
        int size;
        size = rng.range(1, pool.size() / 3);
        first = rng.below(pool.size() - size);
        for (int i = 0; i < size; i++) begin
          mine.push_back(pool[first + i]);
        end
        stream(p, mine, 1, rng.range(1, 12), rng.range(0, 30), -1, rng.chance(15));
      end
      for (int s = 0; s < FEEDS; s++) begin
        snoop_pool_percent[s] = 1;
        snoop_random_percent[s] = rng.range(0, 40);
      end
      for (int step = 0; step < phase_cycles / 50; step++) begin
        int stop;
        stop = rng.below(STOPS);
        credit_hold[stop] = rng.chance(20);
        if (rng.chance(10)) begin
          ack_hold_queue[int'(pool[rng.below(pool.size())])] = 1;
        end
        if (rng.chance(20)) begin
          ack_hold_queue.delete();
        end
        wait_cycles(50);
      end
      settle_traffic();
    end
    counter_check(ADDR_RING_HITS, scoreboard.registers.counter[CNT_RING_HITS]);
    counter_check(ADDR_SNOOP_DROPS, scoreboard.registers.counter[CNT_SNOOP_DROPS]);
    counter_check(ADDR_HIT_DROPS, 0);
    counter_check(ADDR_STRAY_ACKS, 0);
    retrains_check(scoreboard.registers.counter[CNT_RETRAINS]);
  endtask

  // MODEL-CHECK COUNTEREXAMPLES
  // Each case of the tracker model check, replayed at the block's ports.

  // Ports streaming over exactly as many queues as entries, so every entry
  // stays busy
  task automatic busy_tracker(ref bit used [int], input int queues, input int first_port,
                              output queue_list pool, input bit round_robin = 0);
    queue_list share [PORTS];
    pool = fresh_queues(queues, used);
    foreach (pool[i]) begin
      share[first_port + i % (PORTS - first_port)].push_back(pool[i]);
    end
    for (int p = first_port; p < PORTS; p++) begin
      stream(p, share[p], 1, 4, 0, -1, round_robin);
    end
  endtask

  // Case 1: a full tracker must still give new queues an entry by a victim.
  // The second pass holds acks long enough that no count falls to zero.
  task automatic case_full_without_victim(bit harsh);
    bit used [int];
    queue_list pool;
    queue_list fresh;
    ack_delay_low = harsh ? 80 : 30;
    ack_delay_high = harsh ? 100 : 40;
    busy_tracker(used, TRACKER_ENTRIES, 1, pool, harsh);
    wait_cycles(harsh ? 300 : 60);
    fresh = fresh_queues(30, used);
    wait_max[0] = 0;
    wait_limit[0] = harsh ? ack_delay_high + 60 : 150;
    foreach (fresh[i]) begin
      send(0, fresh[i]);
    end
    wait_injected(0, 20000);
    wait_limit[0] = 0;
    $display("model case 1: longest wait of a new queue %0d cycles with acks after %0d to %0d",
             wait_max[0], ack_delay_low, ack_delay_high);
    settle_traffic();
  endtask

  // Case 2: the port that set the drain commits first at zero
  task automatic case_port_priority();
    bit [10:0] qh;
    bit [10:0] other;
    int        stop_x;
    int        stop_y;
    longint    port1_tick;
    int        late_x;
    dca_write  w;

    set_learn_ctrl(1, 1);
    ack_delay_low = 20;
    ack_delay_high = 40;
    qh = home_queue(0, 2);
    other = qh ^ 11'h010;
    bind_queue(qh);
    train(qh, 7'd8);
    stop_x = 0;
    stop_y = 2;
    scoreboard.affinity.settle_cycles = 100000;

    // Port 0 streams the queue to X and reads the bank every cycle, so its
    // replica keeps X while port 1's write looks up Y.
    stream(0, two_queues(qh, other), 1, 1, 0, 600, 1);
    wait_cycles(30);
    snoop(0, snoop_addr_for(qh), 7'd72);
    wait_snoops();
    wait_cycles(20);
    log_injections = 1;
    clear_log();
    wait_max[1] = 0;
    wait_limit[1] = ack_delay_high + 40;
    send(1, qh);
    wait_injected(1, 2000);
    wait_limit[1] = 0;

    // after port 1's write, only writes already past their lookup keep X
    port1_tick = -1;
    late_x = 0;
    foreach (log_port[i]) begin
      if (log_port[i] == 1 && log_qh[i] == int'(qh)) begin
        port1_tick = log_tick[i];
        if (log_stop[i] != stop_y) begin
          fail($sformatf("port 1's write went to stop %0d, not %0d", log_stop[i], stop_y));
        end
      end else if (port1_tick >= 0 && log_port[i] == 0 && log_qh[i] == int'(qh) &&
                   log_stop[i] == stop_x) begin
        late_x++;
      end
    end
    if (port1_tick < 0) begin
      fail("port 1's write of the moved queue was never seen");
    end
    wait_idle();
    foreach (log_port[i]) begin
      if (log_tick[i] > port1_tick && log_port[i] == 0 && log_qh[i] == int'(qh) &&
          log_stop[i] == stop_x) begin
        late_x++;
      end
    end
    log_injections = 0;
    $display("model case 2: port 1 waited %0d cycles, port 0 sent %0d writes to X after it",
             wait_max[1], late_x);
    if (late_x > 4) begin
      fail($sformatf("port 0 sent %0d writes to the old stop after port 1's write", late_x));
    end
    scoreboard.affinity.settle_cycles = 400;
    settle_traffic();
    set_learn_ctrl(1, 3);
  endtask

  // Case 3: one new queue never takes two entries in one cycle
  task automatic case_two_takes();
    bit used [int];
    queue_list pool;
    queue_list fresh;
    bit [10:0] late;

    pool = fresh_queues(TRACKER_ENTRIES, used);
    foreach (pool[i]) begin
      ack_hold_queue[int'(pool[i])] = 1;
      send(2 + i % 2, pool[i]);
    end
    wait_injected(2);
    wait_injected(3);
    fresh = fresh_queues(1, used);
    late = fresh[0];
    ack_hold_queue[int'(late)] = 1;
    send(0, late);
    wait_cycles(20);
    stream(1, one_queue(late), 1, 1, 30, 60);

    // whichever queue holds the victim drains together with another
    for (int k = 0; k + 1 < pool.size(); k += 2) begin
      ack_hold_queue.delete(int'(pool[k]));
      ack_hold_queue.delete(int'(pool[k + 1]));
      wait_cycles(12);
    end
    wait_injected(0);
    wait_injected(1);
    wait_cycles(50);
    settle_traffic();
  endtask

  // Case 4: a drain claim survives a reservation of the same entry
  task automatic case_claim_and_reserve();
    bit used [int];
    queue_list pool;
    bit [10:0] qh;

    set_learn_ctrl(1, 1);
    ack_delay_low = 30;
    ack_delay_high = 40;
    qh = home_queue(0, 1);
    used[int'(qh)] = 1;
    bind_queue(qh);
    train(qh, 7'd8);
    scoreboard.affinity.settle_cycles = 100000;
    busy_tracker(used, TRACKER_ENTRIES - 2, 2, pool);
    wait_cycles(60);

    // port 0 alternates the queue with new queues of its bank
    for (int i = 0; i < 40; i++) begin
      bit [10:0] fresh_qh;
      send(0, qh);
      fresh_qh = home_queue(rng.below(STOPS), 1);
      while (used.exists(int'(fresh_qh))) fresh_qh = home_queue(rng.below(STOPS), 1);
      used[int'(fresh_qh)] = 1;
      send(0, fresh_qh);
    end
    wait_cycles(10);
    snoop(0, snoop_addr_for(qh), 7'd100);
    wait_snoops();
    wait_cycles(10);
    wait_max[1] = 0;
    wait_limit[1] = 300;
    send(1, qh, 6);
    wait_injected(1, 5000);
    wait_injected(0, 20000);
    wait_limit[1] = 0;
    $display("model case 4: port 1 waited at most %0d cycles", wait_max[1]);
    scoreboard.affinity.settle_cycles = 400;
    settle_traffic();
    set_learn_ctrl(1, 3);
  endtask

  // Case 5: a victim pointed to by an alternating port is still taken
  task automatic case_pointed_victim(bit harsh);
    bit used [int];
    queue_list pool;
    queue_list pair;
    queue_list fresh;

    ack_delay_low = harsh ? 80 : 30;
    ack_delay_high = harsh ? 100 : 40;
    busy_tracker(used, TRACKER_ENTRIES - 2, 2, pool, harsh);
    pair = fresh_queues(2, used);
    stream(0, pair, 1, 1, 0, -1, 1);
    wait_cycles(harsh ? 300 : 60);
    fresh = fresh_queues(3, used);
    wait_max[1] = 0;
    wait_limit[1] = ack_delay_high + 100;
    foreach (fresh[i]) begin
      send(1, fresh[i]);
    end
    wait_injected(1, 5000);
    wait_limit[1] = 0;
    $display("model case 5: a new queue beside an alternating port waited %0d cycles", wait_max[1]);
    settle_traffic();
  endtask

  // Case 6: a write waiting near the count limit keeps its entry
  task automatic case_waiting_keeps_entry();
    bit used [int];
    queue_list pool;
    queue_list fresh;
    bit [10:0] qh;
    int waited;

    qh = home_queue(0);
    used[int'(qh)] = 1;
    ack_hold_queue[int'(qh)] = 1;
    stream(0, one_queue(qh), 1, 1, 0, 1040);
    waited = 0;
    while (scoreboard.outstanding_queue(qh) < NEAR_MAX && waited < 3000) begin
      wait_cycles(10);
      waited += 10;
    end
    ack_delay_low = 30;
    ack_delay_high = 40;
    busy_tracker(used, TRACKER_ENTRIES - 1, 2, pool);
    wait_cycles(60);
    fresh = fresh_queues(10, used);
    wait_max[1] = 0;
    wait_limit[1] = 200;
    foreach (fresh[i]) begin
      send(1, fresh[i]);
    end
    wait_injected(1, 5000);
    wait_limit[1] = 0;
    wait_max[0] = 0;
    ack_hold_queue[int'(qh)] = 0;
    wait_injected(0, 5000);
    $display("model case 6: queue at its count limit resumed after %0d cycles", wait_max[0]);
    settle_traffic();
  endtask

  // Claims on every entry. A queue on the entry is streamed with its old
  // target by a port that reads the queue's bank every cycle, so the
  // learner can't move that port's replica. Another port writes the new
  // target once and claims the drain. From the cycle after the claim no
  // write with the old target commits, and the claiming write commits first
  // at zero.
  task automatic drain_trial(int entry, int old_port, int new_port, ref bit used [int]);
    queue_list fresh;
    bit [10:0] qh;
    bit [10:0] other;
    int        idle [$];
    bit [6:0]  from_core;
    longint    claim_accept;
    longint    claim_tick;
    bit        met;

    do begin
      fresh = fresh_queues(1, used);
      qh = fresh[0];
      other = qh ^ 11'h010;
    end while (used.exists(int'(other)));
    used[int'(other)] = 1;
    from_core = 7'(120 + 2 * (entry % 2));
    for (int p = 0; p < PORTS; p++) begin
      if (p != old_port && p != new_port) begin
        idle.push_back(p);
      end
    end
    bind_queue(qh);
    train(qh, from_core, 0, 30);

    // the queue on entry, the other queue on the next one, and the idle
    // ports' last writes of the queue
    hold_all_but(entry);
    ack_hold_queue[int'(qh)] = 1;
    take_entry(entry, idle[0], qh);
    free_entry((entry + 1) % TRACKER_ENTRIES);
    take_entry((entry + 1) % TRACKER_ENTRIES, old_port, other);
    ack_hold_queue.delete(int'(qh));
    send(idle[1], qh);
    wait_injected(idle[1]);

    stream(old_port, two_queues(qh, other), 1, 1, 0, -1, 1);
    wait_cycles(50);
    snoop(0, snoop_addr_for(qh), from_core + 7'd1);
    wait_snoops();
    wait_cycles(30);

    // The new write is accepted with the old port's write of the other
    // queue, so that port's next write of the queue reaches its decision in
    // the cycle after the claim.
    while (stream_queues[old_port][round_robin_index[old_port] % 2] != other) begin
      @(posedge clk);
    end
    clear_log();
    log_injections = 1;
    wait_limit[new_port] = ack_delay_high + 30;
    send(new_port, qh);
    wait_injected(new_port, 1000);
    wait_limit[new_port] = 0;
    stop_streams();
    wait_injected(old_port, 2000);
    log_injections = 0;

    claim_tick = -1;
    foreach (log_port[i]) begin
      if (log_port[i] == new_port && log_qh[i] == int'(qh)) begin
        claim_accept = log_accept[i];
        claim_tick = log_tick[i];
      end
    end
    met = 0;
    foreach (log_port[i]) begin
      if (claim_tick >= 0 && log_port[i] == old_port && log_qh[i] == int'(qh)) begin
        if (log_accept[i] == claim_accept + 1) begin
          met = 1;
        end
        if (log_tick[i] >= claim_accept + 7 && log_tick[i] < claim_tick) begin
          fail($sformatf("entry %0d: port %0d wrote the old target at edge %0d, after port %0d's write accepted at edge %0d claimed the drain",
                         entry, old_port, log_tick[i], new_port, claim_accept));
        end
      end
    end
    if (!met) begin
      fail($sformatf("entry %0d: no write of port %0d met the cycle after port %0d's claim", entry,
                     old_port, new_port));
    end
    ack_hold_queue.delete();
    wait_idle();
  endtask

  task automatic drain_every_entry();
    bit used [int];

    set_learn_ctrl(1, 1);
    set_slice(120, 3, 0);
    set_slice(121, 70, 0);
    set_slice(122, 40, 1);
    set_slice(123, 100, 0);
    ack_delay_low = 20;
    ack_delay_high = 40;
    scoreboard.affinity.settle_cycles = 100000;
    fill_tracker(used);
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      drain_trial(e, e % PORTS, (e % PORTS) ^ 1, used);
      drain_trial(e, e % PORTS, (e + 2) % PORTS, used);
    end
    scoreboard.affinity.settle_cycles = 400;
    ack_delay_low = 3;
    ack_delay_high = 30;
    set_learn_ctrl(1, 3);
  endtask

  task automatic test_model_check();
    case_full_without_victim(0);
    case_full_without_victim(1);
    case_port_priority();
    case_two_takes();
    case_claim_and_reserve();
    case_pointed_victim(0);
    case_pointed_victim(1);
    case_waiting_keeps_entry();
    test_random(4, 2000);
    drain_every_entry();
  endtask

  // ROTATION OVER MANY QUEUES
  // Port p streams writes of queues at stop p in a fixed turn, burst writes
  // of each queue in a row
  task automatic rotate_queues(ref bit used [int], input int per_port, input int burst);
    for (int p = 0; p < PORTS; p++) begin
      queue_list fresh;
      queue_list turn;
      fresh = fresh_queues(per_port, used, p);
      foreach (fresh[i]) begin
        for (int b = 0; b < burst; b++) begin
          turn.push_back(fresh[i]);
        end
      end
      stream(p, turn, 1, 1, 0, -1, 1);
    end
  endtask

  task automatic rotation_window(string what, int warmup, int window);
    longint start_count;
    longint start_edge;
    int     unacked_max;
    real    per_cycle;

    wait_cycles(warmup);
    scoreboard.latency_max = 0;
    start_count = scoreboard.injected_all;
    start_edge = cycle;
    unacked_max = 0;
    repeat (window) begin
      @(posedge clk);
      if (scoreboard.queues_unacked > unacked_max) begin
        unacked_max = scoreboard.queues_unacked;
      end
    end
    per_cycle = real'(scoreboard.injected_all - start_count) / real'(cycle - start_edge);
    $display("rotation, %s: %0.4f writes per cycle (%0.1f GB/s), latency up to %0d, %0d queues in flight at most",
             what, per_cycle, per_cycle * 64.0 / clk_period_ns, scoreboard.latency_max, unacked_max);
    if (per_cycle < 3.989) begin
      fail($sformatf("rotation, %s: %0.4f writes per cycle, below 4 ports at one write per cycle",
                     what, per_cycle));
    end
    stop_streams();
    wait_idle();
  endtask

  // Every stop returns its credits one cycle after each injection and acks
  // after a fixed delay. Each run of queues is new to the tracker, which
  // still holds the last run's queues at a count of zero.
  task automatic test_rotation();
    bit used [int];

    credit_delay_low = 1;
    credit_delay_high = 1;
    ack_delay_low = 6;
    ack_delay_high = 6;

    rotate_queues(used, TRACKER_ENTRIES / PORTS, 1);
    rotation_window("13 queues per port", 400, 20000);

    rotate_queues(used, 8, 1);
    rotation_window("8 queues per port", 400, 4000);

    rotate_queues(used, TRACKER_ENTRIES / PORTS, 2);
    rotation_window("13 queues per port in bursts of 2", 400, 4000);

    rotate_queues(used, TRACKER_ENTRIES / PORTS, 4);
    rotation_window("13 queues per port in bursts of 4", 400, 4000);

    // Twice as many handles as entries, but with acks after 4 cycles fewer
    // queues than entries are in flight at once
    ack_delay_low = 4;
    ack_delay_high = 4;
    rotate_queues(used, 2 * TRACKER_ENTRIES / PORTS, 1);
    rotation_window("26 queues per port", 400, 4000);
  endtask

  // NEW QUEUES ON FOUR PORTS AT ONE EDGE
  // Each port writes a queue that holds no entry, each to a stop of its own
  task automatic four_new_queues(ref bit used [int], input int turn);
    for (int p = 0; p < PORTS; p++) begin
      queue_list fresh;
      fresh = fresh_queues(1, used, (p + turn) % STOPS);
      send(p, fresh[0]);
    end
  endtask

  task automatic test_new_queues();
    bit     used [int];
    longint accepted;

    scoreboard.latency_exact = 1;

    // the first writes wait through a reset for the first ready edge
    reset_request = 1;
    wait_cycles(4);
    reset_request = 0;
    wait_cycles(4);
    for (int p = 0; p < PORTS; p++) begin
      first_cycle_accepts[p] = 0;
    end
    four_new_queues(used, 0);
    wait_live();
    wait_cycles(2);
    for (int p = 0; p < PORTS; p++) begin
      if (first_cycle_accepts[p] != 1) begin
        fail($sformatf("port %0d took no write at the first ready edge", p));
      end
    end
    wait_idle();

    // Later sets at random phases, some while the last set is in flight.
    // After 13 sets every entry has been given, and the new queues take
    // entries of paused queues.
    for (int turn = 1; turn < 48; turn++) begin
      four_new_queues(used, turn);
      wait_cycles(2);
      accepted = scoreboard.pending[0].size() > 0 ? scoreboard.pending[0][0].accept_edge : -1;
      for (int p = 1; p < PORTS; p++) begin
        if (scoreboard.pending[p].size() == 0 || scoreboard.pending[p][0].accept_edge != accepted) begin
          fail($sformatf("set %0d: the four writes were not accepted at one edge", turn));
          break;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        wait_injected(p, 200);
      end
      wait_cycles(rng.range(0, 12));
    end
    wait_idle();
    scoreboard.latency_exact = 0;
    $display("new queues: 48 sets of four, latency up to %0d cycles", scoreboard.latency_max);
  endtask

  // PAUSED QUEUES BESIDE NEW ONES
  // Every entry has been given and is at zero. Paused queues are written
  // again on some ports at the edge at which new queues are accepted on the
  // others, each write to a stop of its own. A resumed write registers its
  // hit vector at the edge at which the free choices are registered, so it
  // may point at the choice of a new write's rank. The writes share no stop,
  // credit, queue or entry, and each must leave exactly 6 cycles after its
  // accept. The queues written last are resumed first, because their entries
  // lie where the next choices are made.

  // paused queues first, new ones on the other stops
  task automatic resume_take_queues(bit [3:0] ports, bit [3:0] resumed, queue_list recent,
                                    ref bit used [int], output bit [10:0] queue [PORTS]);
    bit stop_used [int];
    bit taken [int];
    int next;

    next = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && resumed[p]) begin
        int tag;
        do begin
          if (next >= recent.size()) begin
            fail($sformatf("no paused queue left for port %0d", p));
            return;
          end
          queue[p] = recent[next];
          tag = scoreboard.queue_tag[queue[p]];
          next++;
        end while (taken.exists(int'(queue[p])) || stop_used.exists(int'(queue[p][6:5])) ||
                   tag < 0 || scoreboard.tag_qh[tag] != queue[p]);
        taken[int'(queue[p])] = 1;
        stop_used[int'(queue[p][6:5])] = 1;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && !resumed[p]) begin
        queue_list fresh;
        int stop;
        stop = 0;
        while (stop_used.exists(stop)) stop++;
        fresh = fresh_queues(1, used, stop);
        queue[p] = fresh[0];
        stop_used[stop] = 1;
      end
    end
  endtask

  task automatic resume_take_trial(bit [3:0] ports, bit [3:0] resumed, bit [10:0] queue [PORTS],
                                   string what, ref queue_list recent);
    int     tag [PORTS];
    int     first [PORTS];
    bit     new_tags [int];
    longint accepted;

    for (int p = 0; p < PORTS; p++) begin
      tag[p] = ports[p] && resumed[p] ? scoreboard.queue_tag[queue[p]] : -1;
    end

    // While the tracker is idle the choices alternate between two sets, so
    // the gap moves the accept against them.
    wait_cycles(rng.range(0, 3));
    clear_log();
    log_injections = 1;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        send(p, queue[p]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        wait_injected(p, 200);
      end
    end
    log_injections = 0;

    // one accept edge, exactly 6 cycles
    accepted = -1;
    for (int p = 0; p < PORTS; p++) begin
      first[p] = ports[p] ? logged_index(p, queue[p]) : -1;
      if (first[p] < 0) begin
        continue;
      end
      if (accepted < 0) begin
        accepted = log_accept[first[p]];
      end else if (log_accept[first[p]] != accepted) begin
        fail($sformatf("%s: port %0d write accepted at edge %0d, another at %0d", what, p,
                       log_accept[first[p]], accepted));
      end
      if (log_tick[first[p]] - log_accept[first[p]] != LATENCY) begin
        string kind;
        kind = "new";
        if (resumed[p]) begin
          kind = "paused";
        end
        fail($sformatf("%s: port %0d write of %s queue %0d injected %0d cycles after its accept, expected %0d",
                       what, p, kind, queue[p], log_tick[first[p]] - log_accept[first[p]], LATENCY));
      end
    end

    // entries of paused and new queues
    for (int p = 0; p < PORTS; p++) begin
      if (first[p] < 0) begin
        continue;
      end
      if (resumed[p]) begin
        if (log_tag[first[p]] != tag[p]) begin
          fail($sformatf("%s: paused queue %0d on port %0d went to entry %0d, not its own %0d", what,
                         queue[p], p, log_tag[first[p]], tag[p]));
        end
        continue;
      end
      if (new_tags.exists(log_tag[first[p]])) begin
        fail($sformatf("%s: two new queues took entry %0d", what, log_tag[first[p]]));
      end
      for (int o = 0; o < PORTS; o++) begin
        if (tag[o] >= 0 && tag[o] == log_tag[first[p]]) begin
          fail($sformatf("%s: new queue %0d took entry %0d of paused queue %0d", what, queue[p],
                         tag[o], queue[o]));
        end
      end
      new_tags[log_tag[first[p]]] = 1;
    end
    wait_idle();

    // new queues resumed first
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && resumed[p]) begin
        recent.push_front(queue[p]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && !resumed[p]) begin
        recent.push_front(queue[p]);
      end
    end
  endtask

  function automatic string port_pattern(bit [3:0] ports, bit [3:0] resumed);
    string pattern;
    pattern = "";
    for (int p = 0; p < PORTS; p++) begin
      pattern = {pattern, !ports[p] ? "-" : (resumed[p] ? "p" : "n")};
    end
    return pattern;
  endfunction

  task automatic resume_take_set(bit [3:0] ports, bit [3:0] resumed, int count,
                                 ref queue_list recent, ref bit used [int], ref int trials);
    bit [10:0] queue [PORTS];
    for (int trial = 0; trial < count; trial++) begin
      resume_take_queues(ports, resumed, recent, used, queue);
      resume_take_trial(ports, resumed, queue,
                        $sformatf("ports %s, trial %0d", port_pattern(ports, resumed), trial), recent);
      trials++;
    end
  endtask

  // New queues one at a time, each acknowledged before the next, until
  // every entry has been given
  task automatic give_every_entry(ref bit used [int], ref queue_list recent, output int written);
    bit        given [int];
    queue_list fresh;

    written = 0;
    while (given.size() < TRACKER_ENTRIES && written < 4 * TRACKER_ENTRIES) begin
      fresh = fresh_queues(1, used);
      probe(written % PORTS, fresh[0]);
      recent.push_front(fresh[0]);
      given[scoreboard.queue_tag[fresh[0]]] = 1;
      written++;
    end
    if (given.size() != TRACKER_ENTRIES) begin
      fail($sformatf("%0d queues written one at a time took %0d of %0d entries", written,
                     given.size(), TRACKER_ENTRIES));
    end
  endtask

  task automatic test_resume_take();
    bit        used [int];
    bit [10:0] queue [PORTS];
    queue_list recent;
    int        written;
    int        trials;

    used[381] = 1;
    used[527] = 1;
    give_every_entry(used, recent, written);

    // queue 381 (stop 3) paused, then beside new queue 527 (stop 0)
    probe(2, 11'd381);
    recent.push_front(11'd381);
    queue[0] = 11'd527;
    queue[1] = 11'd381;
    queue[2] = 0;
    queue[3] = 0;
    resume_take_trial(4'b0011, 4'b0010, queue, "queues 381 and 527", recent);
    trials = 1;

    // every ordered pair of ports
    for (int paused = 0; paused < PORTS; paused++) begin
      for (int late = 0; late < PORTS; late++) begin
        if (late != paused) begin
          resume_take_set((4'b0001 << paused) | (4'b0001 << late), 4'b0001 << paused, 10, recent,
                          used, trials);
        end
      end
    end

    // three and four ports mixed
    for (int ports = 1; ports < 16; ports++) begin
      if ($countones(ports) < 3) begin
        continue;
      end
      for (int resumed = 1; resumed < 16; resumed++) begin
        if ((resumed & ~ports) == 0 && resumed != ports) begin
          resume_take_set(4'(ports), 4'(resumed), 3, recent, used, trials);
        end
      end
    end
    $display("resume take: every entry given after %0d queues, %0d trials", written, trials);
  endtask

  // A PAUSED QUEUE ONE EDGE BEHIND A NEW ONE
  // Every entry has been given and is at zero. A new queue is accepted on one
  // port and a paused queue on another port gap edges later, each to a stop
  // of its own. At a gap of one edge the paused write registers its hit
  // vector at the edge at which the new write's decision is registered, and
  // that decision may give the paused queue's entry to the new queue. Gaps
  // of 2 and 3 edges are controls. Both writes must leave exactly 6 cycles
  // after their accepts.

  // every credit of the stop returned
  function automatic bit credits_full(int stop);
    return credit_due[stop].size() == 0 &&
           scoreboard.grants[stop] == scoreboard.credits_counted[stop] + scoreboard.credit_edges[stop].size();
  endfunction

  task automatic resume_next_trial(int fresh_port, int paused_port, int gap, bit [10:0] fresh,
                                   bit [10:0] paused, string what, ref queue_list recent,
                                   output bit taken);
    int tag;
    int early;
    int late;

    // The accept moves against the tracker's state at random.
    taken = 0;
    wait_cycles(rng.range(0, 3));

    // nothing in flight, full credits, the paused entry at zero
    tag = scoreboard.queue_tag[paused];
    if (!traffic_idle()) begin
      fail($sformatf("%s: %0d writes pending and %0d acks due before the trial", what,
                     scoreboard.pending_total(), ack_tag_list.size()));
      return;
    end
    if (fresh[6:5] == paused[6:5] || !credits_full(fresh[6:5]) || !credits_full(paused[6:5])) begin
      fail($sformatf("%s: stops %0d and %0d are not two stops with all their credits", what,
                     fresh[6:5], paused[6:5]));
      return;
    end
    if (scoreboard.queue_tag[fresh] >= 0) begin
      fail($sformatf("%s: new queue %0d already holds entry %0d", what, fresh,
                     scoreboard.queue_tag[fresh]));
      return;
    end
    if (tag < 0 || scoreboard.tag_qh[tag] != paused ||
        scoreboard.tag_injected[tag] != scoreboard.tag_acked[tag]) begin
      fail($sformatf("%s: paused queue %0d holds no entry at zero", what, paused));
      return;
    end

    clear_log();
    log_injections = 1;
    send(fresh_port, fresh);
    wait_cycles(gap);
    send(paused_port, paused);
    wait_injected(fresh_port, 200);
    wait_injected(paused_port, 200);
    log_injections = 0;

    // accepts gap edges apart, each exactly 6 cycles
    early = logged_index(fresh_port, fresh);
    late = logged_index(paused_port, paused);
    if (early < 0 || late < 0) begin
      fail($sformatf("%s: the writes of queues %0d and %0d were not both seen", what, fresh,
                     paused));
      return;
    end
    if (log_accept[late] - log_accept[early] != gap) begin
      fail($sformatf("%s: writes accepted %0d edges apart, expected %0d", what,
                     log_accept[late] - log_accept[early], gap));
    end
    if (log_tick[early] - log_accept[early] != LATENCY) begin
      fail($sformatf("%s: port %0d write of new queue %0d injected %0d cycles after its accept, expected %0d",
                     what, fresh_port, fresh, log_tick[early] - log_accept[early], LATENCY));
    end
    if (log_tick[late] - log_accept[late] != LATENCY) begin
      fail($sformatf("%s: port %0d write of paused queue %0d injected %0d cycles after its accept, expected %0d",
                     what, paused_port, paused, log_tick[late] - log_accept[late], LATENCY));
    end

    // the paused queue keeps its entry unless the new one took it
    taken = log_tag[early] == tag;
    if (!taken && log_tag[late] != tag) begin
      fail($sformatf("%s: paused queue %0d went to entry %0d, not its own %0d, which new queue %0d left to it",
                     what, paused, log_tag[late], tag, fresh));
    end
    wait_idle();

    recent.push_front(paused);
    recent.push_front(fresh);
  endtask

  // A paused queue from the recent ones, and a new queue on another stop
  task automatic resume_next_set(int fresh_port, int paused_port, int gap, int count,
                                 ref queue_list recent, ref bit used [int], ref int trials [4],
                                 ref int taken [4]);
    bit [10:0] queue [PORTS];
    queue_list fresh;
    bit        took;
    int        stop;

    for (int trial = 0; trial < count; trial++) begin
      resume_take_queues(4'b0001 << paused_port, 4'b0001 << paused_port, recent, used, queue);
      stop = (int'(queue[paused_port][6:5]) + rng.range(1, STOPS - 1)) % STOPS;
      fresh = fresh_queues(1, used, stop);
      resume_next_trial(fresh_port, paused_port, gap, fresh[0], queue[paused_port],
                        $sformatf("gap %0d, new port %0d, paused port %0d, trial %0d", gap,
                                  fresh_port, paused_port, trial), recent, took);
      trials[gap]++;
      taken[gap] += took;
    end
  endtask

  task automatic test_resume_next();
    bit        used [int];
    queue_list recent;
    queue_list fresh;
    int        written;
    int        trials [4];
    int        taken [4];
    bit        took;

    used[718] = 1;
    used[1918] = 1;
    give_every_entry(used, recent, written);

    // more queues than entries
    for (int p = 0; p < PORTS; p++) begin
      fresh = fresh_queues(1, used);
      probe(p, fresh[0]);
      recent.push_front(fresh[0]);
      written++;
    end

    // queue 718 (stop 2) paused, then one edge behind new queue 1918 (stop 3)
    probe(2, 11'd718);
    recent.push_front(11'd718);
    resume_next_trial(3, 2, 1, 11'd1918, 11'd718, "queues 1918 and 718", recent, took);
    trials[1] = 1;
    taken[1] = took;

    // every ordered pair of ports, one edge apart and the controls
    for (int fresh_port = 0; fresh_port < PORTS; fresh_port++) begin
      for (int paused_port = 0; paused_port < PORTS; paused_port++) begin
        if (paused_port == fresh_port) begin
          continue;
        end
        for (int gap = 1; gap < 4; gap++) begin
          resume_next_set(fresh_port, paused_port, gap, gap == 1 ? 6 : 2, recent, used, trials,
                          taken);
        end
      end
    end

    $display("resume next: %0d queues written alone, paused entry taken in %0d of %0d trials one edge apart, %0d of %0d two edges apart, %0d of %0d three edges apart",
             written, taken[1], trials[1], taken[2], trials[2], taken[3], trials[3]);

    // The new queue takes the paused entry in some of the trials. Fewer
    // than one in eight means the run no longer reaches the case.
    if (taken[1] * 8 < trials[1]) begin
      fail($sformatf("the new queue took the paused queue's entry in %0d of %0d trials one edge apart",
                     taken[1], trials[1]));
    end
  endtask

  // ENTRIES KEPT WHILE THE TRACKER HAS ROOM
  // From a reset, new queues are written alone or a few at one edge, and
  // queues written before are written again in between. Each write is
  // acknowledged before the next. Until every entry has been given, a new
  // queue must take an entry that was never given, and a paused queue must
  // come back on its own entry.

  task automatic kept_write(bit [3:0] ports, bit [3:0] paused, bit [10:0] queue [PORTS],
                            string what, ref int home [int], ref int holder [int]);
    int tag [PORTS];

    // The accept comes 1 to 4 edges after the last ack.
    wait_idle(2000, 0);
    wait_cycles(rng.range(0, 3));
    clear_log();
    log_injections = 1;
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        send(p, queue[p]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        wait_injected(p, 200);
      end
    end
    log_injections = 0;

    // paused queues on their own entries, new ones on entries never given
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) begin
        continue;
      end
      tag[p] = log_tag[logged_index(p, queue[p])];
      if (paused[p] && tag[p] != home[int'(queue[p])]) begin
        fail($sformatf("%s: paused queue %0d on port %0d came back on entry %0d, not its own %0d",
                       what, queue[p], p, tag[p], home[int'(queue[p])]));
      end
      if (!paused[p] && holder.exists(tag[p])) begin
        fail($sformatf("%s: new queue %0d on port %0d took entry %0d of paused queue %0d", what,
                       queue[p], p, tag[p], holder[tag[p]]));
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (ports[p]) begin
        home[int'(queue[p])] = tag[p];
        holder[tag[p]] = queue[p];
      end
    end
  endtask

  // a queue written before, one of the last four or any
  function automatic bit [10:0] kept_pick(queue_list written);
    if (rng.chance(50)) begin
      return written[rng.below(written.size() < 4 ? written.size() : 4)];
    end
    return written[rng.below(written.size())];
  endfunction

  // One fill of the tracker, with sets of new queues at one edge if asked
  task automatic kept_fill(int fill, bit sets, ref bit used [int], ref int news, ref int resumes);
    int        home [int];
    int        holder [int];
    queue_list written;
    queue_list fresh;
    bit [10:0] queue [PORTS];
    bit [3:0]  ports;
    bit [3:0]  paused;
    int        order [PORTS];
    int        count;
    int        left;
    int        swap;
    int        other;
    int        shift;
    string     what;

    count = 0;
    while (holder.size() < TRACKER_ENTRIES && count < 2 * TRACKER_ENTRIES) begin
      left = TRACKER_ENTRIES - holder.size();
      what = $sformatf("fill %0d, %0d of %0d entries given", fill, holder.size(), TRACKER_ENTRIES);

      // one new queue, or two to four at one edge and sometimes a paused one
      for (int p = 0; p < PORTS; p++) begin
        order[p] = p;
      end
      for (int p = PORTS - 1; p > 0; p--) begin
        other = rng.below(p + 1);
        swap = order[p];
        order[p] = order[other];
        order[other] = swap;
      end
      ports = 0;
      paused = 0;
      if (sets && left >= 2 && rng.chance(30)) begin
        int n;
        n = rng.range(2, left < PORTS ? left : PORTS);
        shift = rng.below(STOPS);
        for (int k = 0; k < n; k++) begin
          fresh = fresh_queues(1, used, (order[k] + shift) % STOPS);
          queue[order[k]] = fresh[0];
          ports[order[k]] = 1;
        end
        if (n < PORTS && rng.chance(50)) begin
          foreach (written[i]) begin
            if (written[i][6:5] == 2'((order[PORTS - 1] + shift) % STOPS)) begin
              queue[order[PORTS - 1]] = written[i];
              ports[order[PORTS - 1]] = 1;
              paused[order[PORTS - 1]] = 1;
              break;
            end
          end
        end
      end else begin
        fresh = fresh_queues(1, used);
        queue[order[0]] = fresh[0];
        ports[order[0]] = 1;
      end
      kept_write(ports, paused, queue, what, home, holder);
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p] && !paused[p]) begin
          written.push_front(queue[p]);
          count++;
        end
      end
      news += $countones(ports & ~paused);
      resumes += $countones(paused);

      // a paused queue alone
      if (holder.size() < TRACKER_ENTRIES && rng.chance(30)) begin
        int port;
        port = rng.below(PORTS);
        ports = 4'b0001 << port;
        queue[port] = kept_pick(written);
        what = $sformatf("fill %0d, %0d of %0d entries given", fill, holder.size(), TRACKER_ENTRIES);
        kept_write(ports, ports, queue, what, home, holder);
        resumes++;
      end
    end
    wait_idle();
  endtask

  task automatic test_kept_entries();
    bit used [int];
    int news;
    int resumes;

    news = 0;
    resumes = 0;
    for (int fill = 0; fill < 8; fill++) begin
      if (fill > 0) begin
        fabric_reset(rng.range(2, 12));
      end
      kept_fill(fill, fill % 2 == 1, used, news, resumes);
    end
    $display("kept entries: 8 fills, %0d new queues, %0d paused queues written again", news,
             resumes);
  endtask

  // THE LAST ENTRIES NEVER GIVEN
  // After a fabric reset new queues are written one at a time, each
  // acknowledged before the next, until one to four entries were never given.
  // As many new queues then arrive at one edge and take those entries, and
  // one to four more new queues arrive at the next edge, where only zero
  // entries are free. Each edge's writes go to stops of their own with all
  // their credits, so every write must leave exactly 6 cycles after its
  // accept.

  // entries that no injection has named since the fabric reset
  function automatic int never_given_count();
    int count;
    count = 0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      count += !scoreboard.tag_used[e];
    end
    return count;
  endfunction

  // New queues on random ports and distinct random stops
  task automatic never_given_queues(int count, ref bit used [int], output bit [3:0] ports,
                                    output bit [10:0] queue [PORTS]);
    int order [PORTS];
    int stop [STOPS];
    int other;
    int swap;

    for (int p = 0; p < PORTS; p++) begin
      order[p] = p;
      stop[p] = p;
      queue[p] = 0;
    end
    for (int p = PORTS - 1; p > 0; p--) begin
      other = rng.below(p + 1);
      swap = order[p];
      order[p] = order[other];
      order[other] = swap;
      other = rng.below(p + 1);
      swap = stop[p];
      stop[p] = stop[other];
      stop[other] = swap;
    end
    ports = 0;
    for (int k = 0; k < count; k++) begin
      queue_list fresh;
      fresh = fresh_queues(1, used, stop[k]);
      queue[order[k]] = fresh[0];
      ports[order[k]] = 1;
    end
  endtask

  // New queues one at a time until left entries were never given
  task automatic give_all_but(int left, ref bit used [int]);
    queue_list fresh;
    int        written;

    written = 0;
    while (never_given_count() > left && written < 2 * TRACKER_ENTRIES) begin
      fresh = fresh_queues(1, used);
      probe(rng.below(PORTS), fresh[0]);
      written++;
    end
  endtask

  // new queues without an entry, each on a stop of its own
  function automatic bit never_given_ready(bit [3:0] ports, bit [10:0] queue [PORTS], string what);
    bit stop_used [int];
    for (int p = 0; p < PORTS; p++) begin
      if (!ports[p]) begin
        continue;
      end
      if (scoreboard.queue_tag[queue[p]] >= 0) begin
        fail($sformatf("%s: new queue %0d already holds entry %0d", what, queue[p],
                       scoreboard.queue_tag[queue[p]]));
        return 0;
      end
      if (stop_used.exists(int'(queue[p][6:5]))) begin
        fail($sformatf("%s: two writes of one edge go to stop %0d", what, queue[p][6:5]));
        return 0;
      end
      stop_used[int'(queue[p][6:5])] = 1;
    end
    return 1;
  endfunction

  task automatic never_given_trial(int left, bit [3:0] first_ports, bit [10:0] first [PORTS],
                                   bit [3:0] next_ports, bit [10:0] next [PORTS], string what,
                                   ref bit used [int], ref int writes, ref int late,
                                   ref int late_trials);
    bit     fresh_entry [int];
    bit     tags [int];
    int     index [2][PORTS];
    longint accepted;
    int     missed;

    give_all_but(left, used);
    wait_idle();

    // nothing in flight, full credits, exactly left entries never given
    if (!traffic_idle()) begin
      fail($sformatf("%s: %0d writes pending and %0d acks due before the trial", what,
                     scoreboard.pending_total(), ack_tag_list.size()));
      return;
    end
    for (int m = 0; m < STOPS; m++) begin
      if (!credits_full(m)) begin
        fail($sformatf("%s: stop %0d has not all its credits", what, m));
        return;
      end
    end
    if (never_given_count() != left) begin
      fail($sformatf("%s: %0d entries never given, expected %0d", what, never_given_count(), left));
      return;
    end
    if ($countones(first_ports) != left) begin
      fail($sformatf("%s: %0d new queues for the %0d entries never given", what,
                     $countones(first_ports), left));
      return;
    end
    if (!never_given_ready(first_ports, first, what) || !never_given_ready(next_ports, next, what)) begin
      return;
    end
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (!scoreboard.tag_used[e]) begin
        fresh_entry[e] = 1;
      end
    end

    // The accept moves 0 to 3 edges at random.
    wait_cycles(rng.range(0, 3));
    clear_log();
    log_injections = 1;
    for (int p = 0; p < PORTS; p++) begin
      if (first_ports[p]) begin
        send(p, first[p]);
      end
    end
    wait_cycles(1);
    for (int p = 0; p < PORTS; p++) begin
      if (next_ports[p]) begin
        send(p, next[p]);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      wait_injected(p, 200);
    end
    log_injections = 0;

    // accepts at two successive edges
    accepted = -1;
    for (int p = 0; p < PORTS; p++) begin
      index[0][p] = first_ports[p] ? logged_index(p, first[p]) : -1;
      index[1][p] = next_ports[p] ? logged_index(p, next[p]) : -1;
      if ((first_ports[p] && index[0][p] < 0) || (next_ports[p] && index[1][p] < 0)) begin
        fail($sformatf("%s: a write on port %0d was not seen", what, p));
        return;
      end
      if (accepted < 0 && index[0][p] >= 0) begin
        accepted = log_accept[index[0][p]];
      end
    end
    for (int step = 0; step < 2; step++) begin
      for (int p = 0; p < PORTS; p++) begin
        int i;
        i = index[step][p];
        if (i >= 0 && log_accept[i] != accepted + step) begin
          fail($sformatf("%s: port %0d write of new queue %0d accepted at edge %0d, expected %0d",
                         what, p, log_qh[i], log_accept[i], accepted + step));
          return;
        end
      end
    end

    // exactly 6 cycles, the first edge on the entries never given
    missed = 0;
    for (int step = 0; step < 2; step++) begin
      for (int p = 0; p < PORTS; p++) begin
        int i;
        i = index[step][p];
        if (i < 0) begin
          continue;
        end
        writes++;
        if (log_tick[i] - log_accept[i] != LATENCY) begin
          fail($sformatf("%s: port %0d write of new queue %0d accepted at edge %0d injected at edge %0d, %0d cycles, expected edge %0d",
                         what, p, log_qh[i], log_accept[i], log_tick[i], log_tick[i] - log_accept[i],
                         log_accept[i] + LATENCY));
          missed++;
        end
        if (tags.exists(log_tag[i])) begin
          fail($sformatf("%s: new queue %0d took entry %0d after another new queue", what,
                         log_qh[i], log_tag[i]));
        end
        if (step == 0 && !fresh_entry.exists(log_tag[i])) begin
          fail($sformatf("%s: new queue %0d took entry %0d while an entry never given was free",
                         what, log_qh[i], log_tag[i]));
        end
        tags[log_tag[i]] = 1;
      end
    end
    late += missed;
    late_trials += missed > 0;
    wait_idle();
  endtask

  task automatic test_never_given();
    bit        used [int];
    bit [10:0] first [PORTS];
    bit [10:0] next [PORTS];
    bit [3:0]  first_ports;
    bit [3:0]  next_ports;
    int        pairs [16];
    int        other;
    int        swap;
    int        left;
    int        count;
    int        trials;
    int        writes;
    int        late;
    int        late_trials;

    writes = 0;
    late = 0;
    late_trials = 0;

    // queues 590 (stop 2) and 413 (stop 0) take the last two, then 2004 (stop 2)
    used[590] = 1;
    used[413] = 1;
    used[2004] = 1;
    first = '{11'd590, 11'd0, 11'd413, 11'd0};
    next = '{11'd0, 11'd0, 11'd0, 11'd2004};
    never_given_trial(2, 4'b0101, first, 4'b1000, next, "queues 590, 413 and 2004", used, writes,
                      late, late_trials);
    trials = 1;

    // every count never given against every count at the next edge, in random order
    for (int i = 0; i < 16; i++) begin
      pairs[i] = i;
    end
    for (int i = 15; i > 0; i--) begin
      other = rng.below(i + 1);
      swap = pairs[i];
      pairs[i] = pairs[other];
      pairs[other] = swap;
    end
    foreach (pairs[i]) begin
      left = pairs[i] / 4 + 1;
      count = pairs[i] % 4 + 1;
      fabric_reset(rng.range(2, 12));
      never_given_queues(left, used, first_ports, first);
      never_given_queues(count, used, next_ports, next);
      never_given_trial(left, first_ports, first, next_ports, next,
                        $sformatf("trial %0d, %0d never given, %0d at the next edge",
                                  trials, left, count), used, writes, late, late_trials);
      trials++;
    end
    $display("never given: %0d trials, %0d of %0d writes late in %0d trials", trials, late, writes,
             late_trials);
  endtask

  // A STOP WITHOUT CREDITS
  // The stalled port's new queue waits at its decision for a credit. The
  // other ports' new queues go to the other stops and must not wait for it.
  // A take that meets other takes waits for its stop request, which returns
  // two cycles after a refusal, so 4 cycles past the port's previous
  // injection or the latency covers it with a cycle to spare.
  task automatic stalled_stop_trial(int stalled, ref bit used [int]);
    queue_list held;
    queue_list late;
    int        others [$];
    int        stops [$];
    longint    earlier [PORTS];
    longint    left;

    for (int k = 1; k < PORTS; k++) begin
      others.push_back((stalled + k) % PORTS);
    end
    for (int m = 0; m < STOPS; m++) begin
      if (m != stalled) begin
        stops.push_back(m);
      end
    end

    held = fresh_queues(1, used, stalled);
    credit_hold[stalled] = 1;
    send(stalled, held[0], INITIAL_CREDITS);
    wait_injected(stalled);
    late = fresh_queues(1, used, stalled);
    send(stalled, late[0]);
    wait_cycles(20);
    if (scoreboard.pending[stalled].size() != 1) begin
      fail($sformatf("stop %0d took a write with no credit left", stalled));
    end

    foreach (others[k]) begin
      earlier[others[k]] = scoreboard.injected_total[others[k]];
      wait_max[others[k]] = 0;
      wait_limit[others[k]] = 4;
    end
    for (int i = 0; i < 4; i++) begin
      foreach (others[k]) begin
        queue_list fresh;
        fresh = fresh_queues(1, used, stops[k]);
        send(others[k], fresh[0]);
      end
    end
    wait_cycles(100);
    left = 0;
    foreach (others[k]) begin
      left += scoreboard.injected_total[others[k]] - earlier[others[k]];
      wait_limit[others[k]] = 0;
    end
    $display("stalled stop %0d: %0d of 12 new queues left in 100 cycles, waits %0d %0d %0d",
             stalled, left, wait_max[others[0]], wait_max[others[1]], wait_max[others[2]]);
    if (left != 12) begin
      fail($sformatf("%0d of 12 writes of new queues left in 100 cycles while stop %0d had no credit",
                     left, stalled));
    end
    credit_hold[stalled] = 0;
    wait_idle();
  endtask

  task automatic test_stalled_stop();
    bit used [int];

    credit_delay_low = 1;
    credit_delay_high = 1;
    stalled_stop_trial(1, used);
    stalled_stop_trial(0, used);
    stalled_stop_trial(2, used);
    stalled_stop_trial(3, used);
  endtask

  // A PORT ON A MIGRATING QUEUE
  // Three ports keep writing one queue while the learner moves it to a new
  // core every 12 cycles. A fourth port's writes of the queue must still get
  // their turn at the drain. Each turn lasts one ack round trip at most (125
  // cycles with acks after up to 120), and 1,000 cycles allow eight.
  task automatic storm_cycle(bit [10:0] qh, ref bit [6:0] core, ref int step);
    if (step % 12 == 0) begin
      bit [6:0] moved;
      do moved = 7'(rng.below(CORES)); while (moved == core);
      core = moved;
      snoop(step / 12 % FEEDS, snoop_addr_for(qh), core);
    end
    @(posedge clk);
    step++;
  endtask

  task automatic test_starved_port();
    bit [10:0] qh;
    bit [6:0]  core;
    longint    sent_before;
    longint    accepted;
    longint    waited;
    int        step;

    set_learn_ctrl(1, 1);
    qh = home_queue(rng.below(STOPS));
    bind_queue(qh);
    core = 7'(rng.below(CORES));
    train(qh, core);
    ack_delay_low = 5;
    ack_delay_high = 120;

    for (int p = 0; p < 3; p++) begin
      stream(p, one_queue(qh), 1, 1, 10);
    end
    step = 0;
    repeat (300) storm_cycle(qh, core, step);

    // The phase of the storm decides how long one write waits, so port 3
    // writes six times at random gaps
    for (int probe = 0; probe < 6; probe++) begin
      repeat (rng.range(0, 60)) storm_cycle(qh, core, step);
      send(3, qh);
      while (port_busy[3] || send_queue[3].size() > 0) begin
        storm_cycle(qh, core, step);
      end
      accepted = scoreboard.pending[3].size() > 0 ? scoreboard.pending[3][0].accept_edge : cycle;
      sent_before = injected_of(0, qh);
      while (scoreboard.pending[3].size() > 0 && cycle - accepted <= 1000) begin
        storm_cycle(qh, core, step);
      end
      waited = cycle - accepted;
      $display("starved port: port 3 waited %0d cycles, port 0 injected %0d writes of queue %0d meanwhile",
               waited, injected_of(0, qh) - sent_before, qh);
      if (scoreboard.pending[3].size() > 0) begin
        fail($sformatf("port 3's write of queue %0d waited over 1000 cycles while port 0 injected %0d writes of it",
                       qh, injected_of(0, qh) - sent_before));
        break;
      end
    end
    stop_streams();
    wait_snoops();
    wait_idle(30000);
    set_learn_ctrl(1, 3);
  endtask

  // ONE QUEUE, TWO TARGETS, THREE PORTS
  // Two ports write a queue with the entry's target while the other port
  // holds one write of it with an older target. That port keeps reading the
  // queue's bank with two filler handles up to its write, so the learner
  // cannot reach its replica.
  localparam int STALE_WAIT_BOUND = 100;
  localparam int STREAM_WAIT_BOUND = 40;

  // The stale write follows the last filler with no idle edge between
  task automatic send_stale(int port, bit [10:0] qh);
    send(port, qh);
    stream_on[port] = 0;
  endtask

  // The writes of two ports with the entry's target arrive at random gaps,
  // so the entry's count often falls to zero, and each ack returns one edge
  // after its injection. Each probe moves the queue to the next core, and the
  // stale port's write then carries the target of the core before.
  task automatic stale_probes(int stale, bit [10:0] qh, ref bit [6:0] core, ref bit used [int]);
    int     streams [$];
    longint accepted;
    longint waited;
    int     idle [4] = '{0, 30, 55, 80};
    queue_list fillers;

    for (int p = 0; p < 3; p++) begin
      if (p != stale) begin
        streams.push_back(p);
      end
    end
    fillers = bank_fillers(qh, 3, used);
    foreach (idle[i]) begin
      foreach (streams[k]) begin
        stream(streams[k], one_queue(qh), 1, 1, idle[i]);
      end
      for (int probe = 0; probe < 3; probe++) begin
        stream(stale, fillers, 1, 1, 0, -1, 1);
        wait_cycles(8);
        core = 7'((int'(core) + 33) % 96);
        snoop(probe % FEEDS, snoop_addr_for(qh), core);
        wait_snoops();
        wait_cycles(40 + rng.below(8));

        foreach (streams[k]) begin
          wait_max[streams[k]] = 0;
          wait_limit[streams[k]] = STREAM_WAIT_BOUND;
        end
        send_stale(stale, qh);
        while (port_busy[stale] || send_queue[stale].size() > 0) begin
          @(posedge clk);
        end
        accepted = scoreboard.pending[stale].size() > 0 ? scoreboard.pending[stale][$].accept_edge :
                   cycle;
        while (scoreboard.pending[stale].size() > 0 && cycle - accepted <= STALE_WAIT_BOUND) begin
          @(posedge clk);
        end
        waited = cycle - accepted;
        if (scoreboard.pending[stale].size() > 0) begin
          fail($sformatf("port %0d's write of queue %0d with the old target waited over %0d cycles, ports %0d and %0d streaming %0d%% idle",
                         stale, qh, STALE_WAIT_BOUND, streams[0], streams[1], idle[i]));
          finish_run();
        end
        wait_cycles(20);
        foreach (streams[k]) begin
          wait_limit[streams[k]] = 0;
        end
        $display("three ports: port %0d old target after %0d cycles, %0d%% idle, ports %0d and %0d waited up to %0d and %0d",
                 stale, waited, idle[i], streams[0], streams[1], wait_max[streams[0]],
                 wait_max[streams[1]]);
      end
      stop_streams();
      wait_idle();
    end
  endtask

  // The first write on the entry in order sets its target. Port first waits
  // at the decision for a credit of the entry's stop, and port stale's write
  // with the old target comes in behind it and is kept out. Port late comes
  // after stale in round-robin order after first, which gave the entry, and
  // its new write has the entry's target, so it must be allowed as well.
  // Once the credits return, the two writes with that target take
  // successive cycles at the stop.
  task automatic kept_out_order(int stale, int trial, ref bit used [int]);
    int        first;
    int        late;
    int        stop;
    bit [10:0] qh;
    bit [10:0] spender;
    bit [6:0]  old_core;
    queue_list fresh;
    longint    tick [PORTS];

    first = (stale + 2) % 3;
    late = (stale + 1) % 3;
    old_core = 7'(16 + trial);
    stop = 2;
    fresh = fresh_queues(1, used);
    qh = fresh[0];
    do spender = home_queue(stop, (int'(qh[1:0]) + 1) % 4); while (used.exists(int'(spender)));
    used[int'(spender)] = 1;
    bind_queue(qh);
    train(qh, old_core, 0, 30);

    // the stale port keeps the old target, the others take the new one
    stream(stale, bank_fillers(qh, 0, used), 1, 1, 0, -1, 1);
    wait_cycles(8);
    snoop(0, snoop_addr_for(qh), old_core + 7'd64);
    wait_snoops();
    wait_cycles(40);
    send(first, qh);
    wait_injected(first);
    wait_queue_idle(qh);
    wait_cycles(8);

    // the new target's stop spends its credits
    credit_hold[stop] = 1;
    send(3, spender, INITIAL_CREDITS);
    wait_injected(3);

    clear_log();
    log_injections = 1;
    send(first, qh);
    wait_cycles(12);
    send_stale(stale, qh);
    wait_cycles(12);
    send(late, qh);
    wait_cycles(20);
    credit_hold[stop] = 0;
    wait_injected(first);
    wait_injected(late);
    wait_injected(stale);
    log_injections = 0;

    for (int p = 0; p < PORTS; p++) begin
      tick[p] = -1;
    end
    foreach (log_port[i]) begin
      if (log_qh[i] == int'(qh)) begin
        tick[log_port[i]] = log_tick[i];
      end
    end
    $display("three ports: kept-out order, stale port %0d, ports %0d and %0d left at edges %0d and %0d, port %0d at %0d",
             stale, first, late, tick[first], tick[late], stale, tick[stale]);
    if (tick[first] < 0 || tick[late] < 0 || tick[stale] < 0) begin
      fail($sformatf("queue %0d: not every write of ports %0d, %0d and %0d was seen", qh, first,
                     late, stale));
    end else if (tick[late] - tick[first] != 1 && tick[first] - tick[late] != 1) begin
      fail($sformatf("queue %0d: ports %0d and %0d left at edges %0d and %0d with the entry's target, not in successive cycles, while port %0d's write was kept out",
                     qh, first, late, tick[first], tick[late], stale));
    end else if (tick[stale] < tick[first] || tick[stale] < tick[late]) begin
      fail($sformatf("queue %0d: port %0d's write with the old target left at edge %0d, before the writes allowed ahead of it",
                     qh, stale, tick[stale]));
    end
    wait_idle();
  endtask

  task automatic test_three_ports();
    bit        used [int];
    bit [10:0] qh;
    bit [6:0]  core;
    queue_list fresh;

    set_learn_ctrl(1, 1);
    scoreboard.affinity.settle_cycles = 100000;
    for (int stale = 0; stale < 3; stale++) begin
      kept_out_order(stale, stale, used);
    end

    ack_delay_low = 1;
    ack_delay_high = 1;
    credit_delay_low = 1;
    credit_delay_high = 1;
    for (int stale = 0; stale < 3; stale++) begin
      fresh = fresh_queues(1, used);
      qh = fresh[0];
      core = 7'(rng.below(96));
      bind_queue(qh);
      train(qh, core, 0, 30);
      stale_probes(stale, qh, core, used);
    end
    scoreboard.affinity.settle_cycles = 400;
    set_learn_ctrl(1, 3);
  endtask
