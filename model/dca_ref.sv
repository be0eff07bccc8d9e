package dca_ref_pkg;

  // SIZES
  localparam int PORTS = 4;
  localparam int STOPS = 4;
  localparam int FEEDS = 2;
  localparam int QUEUES = 2048;
  localparam int CORES = 128;
  localparam int RING_ENTRIES = 2048;
  localparam int TRACKER_ENTRIES = 36;
  localparam int BUFFER_ENTRIES = 8;
  localparam int INITIAL_CREDITS = 16;
  localparam int COUNT_MAX = 1023;
  localparam int NEAR_MAX = 1016;
  localparam int LATENCY = 6;
  localparam int SWEEP_CYCLES = 257;

  // REGISTER MAP
  localparam bit [15:0] ADDR_SLICE_MAP = 16'h0000;
  localparam bit [15:0] ADDR_LEARN_CTRL = 16'h0100;
  localparam bit [15:0] ADDR_SNOOP_DROPS = 16'h0200;
  localparam bit [15:0] ADDR_HIT_DROPS = 16'h0201;
  localparam bit [15:0] ADDR_LEARN_WAITS = 16'h0202;
  localparam bit [15:0] ADDR_STRAY_ACKS = 16'h0203;
  localparam bit [15:0] ADDR_RETRAINS = 16'h0204;
  localparam bit [15:0] ADDR_RING_HITS = 16'h0205;
  localparam bit [15:0] ADDR_STATUS = 16'h0300;
  localparam bit [15:0] ADDR_RING_TABLE = 16'h1000;

  localparam int CNT_SNOOP_DROPS = 0;
  localparam int CNT_HIT_DROPS = 1;
  localparam int CNT_LEARN_WAITS = 2;
  localparam int CNT_STRAY_ACKS = 3;
  localparam int CNT_RETRAINS = 4;
  localparam int CNT_RING_HITS = 5;
  localparam int COUNTERS = 6;

  localparam bit [15:0] LEARN_CTRL_RESET = 16'h0103;

  // RING PACKET KINDS
  localparam bit [1:0] OP_READ = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_RESPONSE = 2'd2;
  localparam bit [1:0] OP_ERROR = 2'd3;

  // HASHES AND FIELDS
  function automatic bit [6:0] qhash(bit [10:0] qh);
    return qh[6:0] ^ {3'b000, qh[10:7]};
  endfunction

  function automatic bit [39:0] page_of(bit [45:0] addr);
    return addr[45:6];
  endfunction

  function automatic bit [10:0] rhash(bit [39:0] page);
    return page[10:0] ^ page[21:11] ^ page[32:22] ^ {4'b0000, page[39:33]};
  endfunction

  // A page whose ring-page hash is index, with the other bits taken from salt
  function automatic bit [39:0] page_for_index(bit [10:0] index, bit [39:0] salt);
    bit [39:0] page;
    page = salt;
    page[10:0] = index ^ page[21:11] ^ page[32:22] ^ {4'b0000, page[39:33]};
    return page;
  endfunction

  function automatic bit [31:0] make_entry(bit [6:0] current, bit [6:0] candidate,
                                           bit [3:0] confidence, bit enable);
    bit [31:0] entry;
    entry = '0;
    entry[6:0] = current;
    entry[14:8] = candidate;
    entry[19:16] = confidence;
    entry[31] = enable;
    return entry;
  endfunction

  // Learner rule applied to one hit by core
  function automatic bit [31:0] learn_rule(bit [31:0] entry, bit [6:0] core, bit [3:0] threshold);
    bit [6:0] current;
    bit [6:0] candidate;
    bit [4:0] confidence;
    current = entry[6:0];
    candidate = entry[14:8];
    confidence = {1'b0, entry[19:16]};
    if (!entry[31]) begin
      return make_entry(core, 7'd0, 4'd0, 1'b1);
    end
    if (core == current) begin
      return make_entry(current, candidate, 4'd0, 1'b1);
    end
    if (core == candidate) begin
      confidence = (confidence == 5'd15) ? 5'd15 : confidence + 5'd1;
      if (confidence >= {1'b0, threshold}) begin
        return make_entry(candidate, candidate, 4'd0, 1'b1);
      end
      return make_entry(current, candidate, confidence[3:0], 1'b1);
    end
    if (threshold <= 4'd1) begin
      return make_entry(core, core, 4'd0, 1'b1);
    end
    return make_entry(current, core, 4'd1, 1'b1);
  endfunction

  // Target {home, push, slice} of an entry through one slice-map value
  function automatic bit [8:0] target_of(bit [10:0] qh, bit [31:0] entry, bit [7:0] map_value);
    if (!entry[31]) begin
      return {1'b1, 1'b0, qhash(qh)};
    end
    return {1'b0, map_value[7], map_value[6:0]};
  endfunction

  function automatic bit [63:0] register_mask(bit [15:0] addr);
    if (addr < 16'h0080) begin
      return 64'h0000_0000_0000_00FF;
    end
    if (addr == ADDR_LEARN_CTRL) begin
      return 64'h0000_0000_0000_010F;
    end
    if (addr >= ADDR_SNOOP_DROPS && addr <= ADDR_RING_HITS) begin
      return 64'h0000_0000_FFFF_FFFF;
    end
    if (addr == ADDR_STATUS) begin
      return 64'h0000_0000_0000_0001;
    end
    if (addr >= ADDR_RING_TABLE && addr < ADDR_RING_TABLE + RING_ENTRIES) begin
      return 64'h8007_FFFF_FFFF_FFFF;
    end
    return '0;
  endfunction

  function automatic bit register_mapped(bit [15:0] addr);
    return (addr < 16'h0080) || (addr == ADDR_LEARN_CTRL) ||
           (addr >= ADDR_SNOOP_DROPS && addr <= ADDR_RING_HITS) ||
           (addr == ADDR_STATUS) ||
           (addr >= ADDR_RING_TABLE && addr < ADDR_RING_TABLE + RING_ENTRIES);
  endfunction

  // RANDOM NUMBERS
  // Our own generator keeps every run repeatable from +seed alone.
  class dca_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [511:0] wide();
      bit [511:0] value;
      for (int i = 0; i < 8; i++) begin
        value[64*i +: 64] = next();
      end
      return value;
    endfunction
  endclass

  // ONE WRITE
  class dca_write;
    int          port;
    longint      serial;
    bit [45:0]   addr;
    bit [511:0]  data;
    bit [63:0]   be;
    bit [10:0]   qh;
    longint      accept_edge;
  endclass

  // AFFINITY AND SLICE MAP
  // Each queue keeps the list of entry values that the learner has produced,
  // with the edge of the snoop that produced each. A port's replica moves
  // through that list in order, so each port keeps the oldest value it may
  // still show. A value becomes mandatory settle_cycles after its snoop.
  class dca_affinity;
    bit [31:0] value [QUEUES][$];
    longint    created [QUEUES][$];
    int        floor_index [PORTS][QUEUES];
    longint    settle_cycles;

    bit [7:0]  map_value [CORES][$];
    longint    map_from [CORES][$];
    longint    map_until [CORES][$];

    function new();
      settle_cycles = 400;
      reset(0);
    endfunction

    function void reset(longint tick);
      for (int q = 0; q < QUEUES; q++) begin
        value[q].delete();
        created[q].delete();
        value[q].push_back(32'h0);
        created[q].push_back(tick);
        for (int p = 0; p < PORTS; p++) begin
          floor_index[p][q] = 0;
        end
      end
      for (int c = 0; c < CORES; c++) begin
        map_value[c].delete();
        map_from[c].delete();
        map_until[c].delete();
        map_value[c].push_back({1'b0, 7'(c)});
        map_from[c].push_back(tick);
        map_until[c].push_back(tick);
      end
    endfunction

    function bit [31:0] latest(bit [10:0] qh);
      return value[qh][value[qh].size() - 1];
    endfunction

    // Returns 1 when the entry changed
    function bit learn(bit [10:0] qh, bit [6:0] core, bit [3:0] threshold, longint tick);
      bit [31:0] updated;
      updated = learn_rule(latest(qh), core, threshold);
      if (updated == latest(qh)) begin
        return 0;
      end
      value[qh].push_back(updated);
      created[qh].push_back(tick);
      return 1;
    endfunction

    // A slice-map write takes effect somewhere between the request and its response
    function void map_write(bit [6:0] core, bit [7:0] new_value, longint sent, longint answered);
      map_value[core].push_back(new_value);
      map_from[core].push_back(sent);
      map_until[core].push_back(answered);
    endfunction

    function void map_values_at(bit [6:0] core, longint first, longint last, ref bit [7:0] values[$]);
      int n;
      n = map_value[core].size();
      for (int i = 0; i < n; i++) begin
        if (map_from[core][i] > last) begin
          continue;
        end
        if (i + 1 < n && map_until[core][i + 1] < first) begin
          continue;
        end
        values.push_back(map_value[core][i]);
      end
    endfunction

    // Versions that port may show for a write accepted at accept_edge
    function void version_window(int port, bit [10:0] qh, longint accept_edge,
                                 output int low, output int high);
      int n;
      n = value[qh].size();
      low = floor_index[port][qh];
      high = low;
      for (int i = 0; i < n; i++) begin
        if (created[qh][i] <= accept_edge + 2) begin
          high = i;
        end
        if (i > low && created[qh][i] + settle_cycles < accept_edge) begin
          low = i;
        end
      end
      if (high < low) begin
        high = low;
      end
    endfunction

    // Every {version, target} pair allowed for this write
    function void allowed_targets(int port, bit [10:0] qh, longint accept_edge,
                                  ref bit [8:0] targets[$], ref int versions[$]);
      int low;
      int high;
      bit [7:0] maps[$];
      version_window(port, qh, accept_edge, low, high);
      for (int i = low; i <= high; i++) begin
        bit [31:0] entry;
        entry = value[qh][i];
        if (!entry[31]) begin
          targets.push_back(target_of(qh, entry, 8'h00));
          versions.push_back(i);
        end else begin
          maps.delete();
          map_values_at(entry[6:0], accept_edge + 1, accept_edge + 4, maps);
          foreach (maps[k]) begin
            targets.push_back(target_of(qh, entry, maps[k]));
            versions.push_back(i);
          end
        end
      end
    endfunction

    function void seen(int port, bit [10:0] qh, int version);
      if (version > floor_index[port][qh]) begin
        floor_index[port][qh] = version;
      end
    endfunction
  endclass

  // REGISTERS
  // Counters are exact while every event behind them is predictable. A test
  // that makes one uncertain clears its exact flag and checks a range itself.
  class dca_registers;
    bit [7:0]   slice_map [CORES];
    bit [15:0]  learn_ctrl;
    longint     counter [COUNTERS];
    bit         counter_exact [COUNTERS];
    bit [63:0]  ring_table [RING_ENTRIES];

    function new();
      reset();
      for (int i = 0; i < RING_ENTRIES; i++) begin
        ring_table[i] = '0;
      end
    endfunction

    // The sweep clears the ring table as well
    function void reset();
      for (int c = 0; c < CORES; c++) begin
        slice_map[c] = {1'b0, 7'(c)};
      end
      learn_ctrl = LEARN_CTRL_RESET;
      for (int i = 0; i < COUNTERS; i++) begin
        counter[i] = 0;
        counter_exact[i] = 1;
      end
      for (int i = 0; i < RING_ENTRIES; i++) begin
        ring_table[i] = '0;
      end
    endfunction

    function bit [3:0] threshold();
      return learn_ctrl[3:0];
    endfunction

    function bit learner_enabled();
      return learn_ctrl[8];
    endfunction

    function void count(int which);
      if (counter[which] < 64'hFFFF_FFFF) begin
        counter[which]++;
      end
    endfunction

    function bit [63:0] read_value(bit [15:0] addr, bit sweep_done);
      if (addr < 16'h0080) begin
        return {56'h0, slice_map[addr[6:0]]};
      end
      if (addr == ADDR_LEARN_CTRL) begin
        return {48'h0, learn_ctrl};
      end
      if (addr >= ADDR_SNOOP_DROPS && addr <= ADDR_RING_HITS) begin
        return {32'h0, counter[addr - ADDR_SNOOP_DROPS][31:0]};
      end
      if (addr == ADDR_STATUS) begin
        return {63'h0, sweep_done};
      end
      if (addr >= ADDR_RING_TABLE && addr < ADDR_RING_TABLE + RING_ENTRIES) begin
        return ring_table[addr - ADDR_RING_TABLE];
      end
      return '0;
    endfunction

    function bit read_exact(bit [15:0] addr);
      if (addr >= ADDR_SNOOP_DROPS && addr <= ADDR_RING_HITS) begin
        return counter_exact[addr - ADDR_SNOOP_DROPS];
      end
      return 1;
    endfunction

    function void write(bit [15:0] addr, bit [63:0] data);
      bit [63:0] masked;
      masked = data & register_mask(addr);
      if (addr < 16'h0080) begin
        slice_map[addr[6:0]] = masked[7:0];
      end else if (addr == ADDR_LEARN_CTRL) begin
        learn_ctrl = masked[15:0];
      end else if (addr >= ADDR_SNOOP_DROPS && addr <= ADDR_RING_HITS) begin
        counter[addr - ADDR_SNOOP_DROPS] = 0;
        counter_exact[addr - ADDR_SNOOP_DROPS] = 1;
      end else if (addr >= ADDR_RING_TABLE && addr < ADDR_RING_TABLE + RING_ENTRIES) begin
        ring_table[addr - ADDR_RING_TABLE] = masked;
      end
    endfunction
  endclass

  // SCOREBOARD
  // Holds every accepted write until its injection and checks each injection
  // against the target, credit, tracker and order rules. Edges are counted on
  // clk. An ack or credit is dated by the edge at which the pins sample it.
  class dca_scoreboard;
    dca_affinity  affinity;
    dca_registers registers;

    int           errors;
    longint       now;

    // accepted writes not yet injected, per port in accept order
    dca_write     pending [PORTS][$];
    longint       accepted_total [PORTS];
    longint       injected_total [PORTS];
    longint       injected_all;
    longint       injected_on_stop [STOPS];

    // credits
    longint       grants [STOPS];
    longint       credits_counted [STOPS];
    longint       credit_edges [STOPS][$];

    // Tracker entries as seen from the pins. The home bit of a target never
    // leaves the block, so an entry is followed by its push bit and slice.
    bit           tag_used [TRACKER_ENTRIES];
    bit [10:0]    tag_qh [TRACKER_ENTRIES];
    bit [7:0]     tag_place [TRACKER_ENTRIES];
    longint       tag_injected [TRACKER_ENTRIES];
    longint       tag_acked [TRACKER_ENTRIES];
    longint       tag_last_edge [TRACKER_ENTRIES];
    longint       tag_ack_edges [TRACKER_ENTRIES][$];
    longint       tag_previous_edges [TRACKER_ENTRIES][$];
    int           queue_tag [QUEUES];
    longint       queue_outstanding [QUEUES];
    longint       queue_unacked [QUEUES];   // accepted, not yet acknowledged
    int           queues_unacked;
    longint       stray_sent;

    // latency
    int           latency_max;
    bit           latency_exact;

    // learner
    bit           learner_live;
    bit           learn_auto;

    function new();
      affinity = new();
      registers = new();
      errors = 0;
      now = 0;
      latency_max = 0;
      latency_exact = 0;
      learn_auto = 1;
      clear(0);
    endfunction

    function void error(string text);
      errors++;
      $display("BENCH ERROR at edge %0d: %s", now, text);
    endfunction

    // Fabric reset: the block forgets every write, entry and credit
    function void clear(longint tick);
      for (int p = 0; p < PORTS; p++) begin
        pending[p].delete();
        accepted_total[p] = 0;
        injected_total[p] = 0;
      end
      for (int m = 0; m < STOPS; m++) begin
        grants[m] = 0;
        credits_counted[m] = 0;
        credit_edges[m].delete();
        injected_on_stop[m] = 0;
      end
      for (int t = 0; t < TRACKER_ENTRIES; t++) begin
        tag_used[t] = 0;
        tag_qh[t] = '0;
        tag_place[t] = '0;
        tag_injected[t] = 0;
        tag_acked[t] = 0;
        tag_last_edge[t] = -1;
        tag_ack_edges[t].delete();
        tag_previous_edges[t].delete();
      end
      for (int q = 0; q < QUEUES; q++) begin
        queue_tag[q] = -1;
        queue_outstanding[q] = 0;
        queue_unacked[q] = 0;
      end
      queues_unacked = 0;
      injected_all = 0;
      stray_sent = 0;
      learner_live = 0;
    endfunction

    function void fabric_reset(longint tick);
      clear(tick);
      affinity.reset(tick);
      registers.reset();
    endfunction

    function longint occupancy(int port);
      return accepted_total[port] - injected_total[port];
    endfunction

    function void accept(int port, dca_write w, longint tick);
      w.port = port;
      w.accept_edge = tick;
      pending[port].push_back(w);
      accepted_total[port]++;
      if (queue_unacked[w.qh] == 0) begin
        queues_unacked++;
      end
      queue_unacked[w.qh]++;
    endfunction

    function void credit(int stop, longint tick);
      credit_edges[stop].push_back(tick);
    endfunction

    // Acks sampled at or before edge
    function longint acks_by(int tag, longint tick);
      longint later;
      later = 0;
      for (int i = 0; i < tag_ack_edges[tag].size(); i++) begin
        if (tag_ack_edges[tag][i] > tick) begin
          later++;
        end
      end
      return tag_acked[tag] - later;
    endfunction

    // Injections at or before edge
    function longint injections_by(int tag, longint tick);
      longint later;
      later = 0;
      for (int i = 0; i < tag_previous_edges[tag].size(); i++) begin
        if (tag_previous_edges[tag][i] > tick) begin
          later++;
        end
      end
      return tag_injected[tag] - later;
    endfunction

    // For an injection at edge, its decision came two edges earlier and read
    // a count that holds commits up to the decision before and acks sampled
    // two edges before the decision. The entry is zero only if that count is
    // zero and the previous decision committed nothing to it.
    function longint decision_count(int tag, longint tick);
      return injections_by(tag, tick - 1) - acks_by(tag, tick - 4);
    endfunction

    function longint registered_count(int tag, longint tick);
      return injections_by(tag, tick - 2) - acks_by(tag, tick - 4);
    endfunction

    function void ack(int tag, longint tick);
      if (tag >= TRACKER_ENTRIES || tag_injected[tag] - tag_acked[tag] <= 0) begin
        stray_sent++;
        registers.count(CNT_STRAY_ACKS);
        return;
      end
      tag_acked[tag]++;
      tag_ack_edges[tag].push_back(tick);
      while (tag_ack_edges[tag].size() > 0 && tag_ack_edges[tag][0] < tick - 8) begin
        void'(tag_ack_edges[tag].pop_front());
      end
      queue_outstanding[tag_qh[tag]]--;
      queue_unacked[tag_qh[tag]]--;
      if (queue_unacked[tag_qh[tag]] == 0) begin
        queues_unacked--;
      end
    endfunction

    // Returns the port, or -1 when no port's oldest write matches
    function int inject(int stop, longint tick, bit [45:0] addr, bit [511:0] data,
                        bit [63:0] be, bit [6:0] slice, bit push, bit [6:0] tag,
                        output dca_write found);
      int port;
      bit [8:0] targets [$];
      int versions [$];
      int choice;
      bit [7:0] place;
      longint latency;
      int qh;

      found = null;
      port = -1;
      for (int p = 0; p < PORTS; p++) begin
        if (pending[p].size() > 0) begin
          if (pending[p][0].addr == addr && pending[p][0].data == data && pending[p][0].be == be) begin
            port = p;
          end
        end
      end
      if (port < 0) begin
        for (int p = 0; p < PORTS; p++) begin
          for (int i = 0; i < pending[p].size(); i++) begin
            if (pending[p][i].addr == addr && pending[p][i].data == data) begin
              error($sformatf("stop %0d injected port %0d write %0d out of order (%0d earlier writes pending)",
                              stop, p, pending[p][i].serial, i));
              return -1;
            end
          end
        end
        error($sformatf("stop %0d injected a write that no port sent (addr %h, tag %0d)", stop, addr, tag));
        return -1;
      end

      found = pending[port].pop_front();
      injected_total[port]++;
      injected_all++;
      injected_on_stop[stop]++;
      qh = found.qh;

      // latency
      latency = tick - found.accept_edge;
      if (latency < LATENCY) begin
        error($sformatf("port %0d write %0d injected %0d cycles after accept, below %0d",
                        port, found.serial, latency, LATENCY));
      end
      if (latency_exact && latency != LATENCY) begin
        error($sformatf("port %0d write %0d took %0d cycles without contention, expected %0d",
                        port, found.serial, latency, LATENCY));
      end
      if (latency > latency_max) begin
        latency_max = int'(latency);
      end

      // target
      affinity.allowed_targets(port, found.qh, found.accept_edge, targets, versions);
      choice = -1;
      foreach (targets[i]) begin
        if (choice < 0 && targets[i][7] == push && targets[i][6:0] == slice) begin
          choice = i;
        end
      end
      if (choice < 0) begin
        string allowed;
        allowed = "";
        foreach (targets[i]) begin
          allowed = {allowed, $sformatf(" %0d/%0d", targets[i][7], targets[i][6:0])};
        end
        error($sformatf("port %0d queue %0d write %0d went to slice %0d push %0d, allowed push/slice:%s",
                        port, found.qh, found.serial, slice, push, allowed));
      end else begin
        // A home target and an enabled one on the same slice look alike at the
        // pins. The port has read at least the oldest version that matches.
        affinity.seen(port, found.qh, versions[choice]);
      end
      place = {push, slice};
      if (slice[6:5] != 2'(stop)) begin
        error($sformatf("slice %0d injected at stop %0d", slice, stop));
      end

      // credits
      while (credit_edges[stop].size() > 0 && credit_edges[stop][0] <= tick - 4) begin
        void'(credit_edges[stop].pop_front());
        credits_counted[stop]++;
      end
      grants[stop]++;
      if (grants[stop] > INITIAL_CREDITS + credits_counted[stop]) begin
        error($sformatf("stop %0d injected write %0d with %0d credits counted", stop,
                        grants[stop], INITIAL_CREDITS + credits_counted[stop]));
      end

      // tracker
      if (tag >= TRACKER_ENTRIES) begin
        error($sformatf("tag %0d beyond the tracker", tag));
        return port;
      end
      if (tag_last_edge[tag] == tick) begin
        error($sformatf("tag %0d injected twice at one edge", tag));
      end
      if (tag_used[tag] && tag_injected[tag] - tag_acked[tag] > 0) begin
        if (tag_qh[tag] != found.qh) begin
          error($sformatf("entry %0d holds writes of queue %0d in flight and took queue %0d",
                          tag, tag_qh[tag], found.qh));
        end else if (tag_place[tag] != place) begin
          error($sformatf("queue %0d moved from push/slice %h to %h with %0d writes unacknowledged",
                          found.qh, tag_place[tag], place, tag_injected[tag] - tag_acked[tag]));
        end
      end
      if (queue_tag[qh] >= 0 && queue_tag[qh] != tag && queue_outstanding[qh] > 0) begin
        error($sformatf("queue %0d moved from entry %0d to %0d with %0d writes unacknowledged",
                        qh, queue_tag[qh], tag, queue_outstanding[qh]));
      end
      if (tag_used[tag] && (tag_qh[tag] != found.qh || tag_place[tag] != place)) begin
        if (decision_count(tag, tick) != 0) begin
          error($sformatf("entry %0d changed (queue %0d->%0d, push/slice %h->%h) at a count of %0d",
                          tag, tag_qh[tag], found.qh, tag_place[tag], place,
                          decision_count(tag, tick)));
        end
      end
      if (queue_tag[qh] >= 0 && queue_tag[qh] != tag) begin
        if (decision_count(queue_tag[qh], tick) != 0 && tag_qh[queue_tag[qh]] == qh) begin
          error($sformatf("queue %0d left entry %0d at a count of %0d", qh, queue_tag[qh],
                          decision_count(queue_tag[qh], tick)));
        end
      end
      if (tag_used[tag] && tag_qh[tag] == found.qh && tag_place[tag] == place &&
          registered_count(tag, tick) >= NEAR_MAX) begin
        error($sformatf("entry %0d committed at a registered count of %0d", tag,
                        registered_count(tag, tick)));
      end
      if (tag_used[tag] && tag_qh[tag] != found.qh) begin
        if (queue_tag[tag_qh[tag]] == tag) begin
          queue_tag[tag_qh[tag]] = -1;
        end
      end
      tag_used[tag] = 1;
      tag_qh[tag] = found.qh;
      tag_place[tag] = place;
      tag_injected[tag]++;
      tag_previous_edges[tag].push_back(tick);
      while (tag_previous_edges[tag].size() > 0 && tag_previous_edges[tag][0] < tick - 8) begin
        void'(tag_previous_edges[tag].pop_front());
      end
      tag_last_edge[tag] = tick;
      queue_tag[qh] = tag;
      queue_outstanding[qh]++;
      if (tag_injected[tag] - tag_acked[tag] > COUNT_MAX) begin
        error($sformatf("entry %0d has %0d writes in flight", tag, tag_injected[tag] - tag_acked[tag]));
      end
      return port;
    endfunction

    function longint outstanding_queue(bit [10:0] qh);
      return queue_outstanding[qh];
    endfunction

    function longint pending_total();
      longint total;
      total = 0;
      for (int p = 0; p < PORTS; p++) begin
        total += pending[p].size();
      end
      return total;
    endfunction

    // LEARNER
    function void learn_hit(bit [10:0] qh, bit [6:0] core, longint tick);
      registers.count(CNT_RING_HITS);
      if (!learn_auto) begin
        return;
      end
      if (!registers.learner_enabled()) begin
        return;
      end
      if (affinity.learn(qh, core, registers.threshold(), tick)) begin
        registers.count(CNT_RETRAINS);
      end
    endfunction

    function void lookup(bit [45:0] addr, bit [6:0] core, longint tick);
      bit [39:0] page;
      bit [63:0] entry;
      page = page_of(addr);
      entry = registers.ring_table[rhash(page)];
      if (entry[63] && entry[39:0] == page) begin
        learn_hit(entry[50:40], core, tick);
      end
    endfunction

    // Snoops sampled at one edge
    function void snoops(bit valid0, bit [45:0] addr0, bit [6:0] core0,
                         bit valid1, bit [45:0] addr1, bit [6:0] core1, longint tick);
      bit [10:0] index0;
      bit [10:0] index1;
      if (!learner_live) begin
        return;
      end
      index0 = rhash(page_of(addr0));
      index1 = rhash(page_of(addr1));
      if (valid0) begin
        lookup(addr0, core0, tick);
      end
      if (valid1) begin
        if (valid0 && index0[2:0] == index1[2:0]) begin
          registers.count(CNT_SNOOP_DROPS);
        end else begin
          lookup(addr1, core1, tick);
        end
      end
    endfunction
  endclass

endpackage
