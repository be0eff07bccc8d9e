`timescale 1ns/1ps

module urchin_dca_tb;
  import dca_ref_pkg::*;

  // CLOCKS
  real clk_period_ns;
  real rr_period_ns;
  logic clk;
  logic rr_clk;
  longint cycle;
  longint rr_cycle;

  initial begin
    clk_period_ns = 0.74;
    rr_period_ns = 4.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts at an odd phase to keep the domains apart
  initial begin
    rr_clk = 1'b0;
    #1.313;
    forever begin
      #(rr_period_ns / 2.0);
      rr_clk = ~rr_clk;
    end
  end

  initial begin
    cycle = 0;
    rr_cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge rr_clk) begin
    rr_cycle <= rr_cycle + 1;
  end

  // DUT PORTS
  logic         rst_n;
  logic         rr_rst_n;
  logic         rp_valid [PORTS];
  logic [45:0]  rp_addr [PORTS];
  logic [511:0] rp_data [PORTS];
  logic [63:0]  rp_be [PORTS];
  logic [10:0]  rp_qh [PORTS];
  wire          rp_ready [PORTS];
  wire          ms_valid [STOPS];
  wire  [45:0]  ms_addr [STOPS];
  wire  [511:0] ms_data [STOPS];
  wire  [63:0]  ms_be [STOPS];
  wire  [6:0]   ms_slice [STOPS];
  wire          ms_push [STOPS];
  wire  [6:0]   ms_tag [STOPS];
  logic         ms_credit [STOPS];
  logic         ms_ack_valid [STOPS];
  logic [6:0]   ms_ack_tag [STOPS];
  logic         sn_valid [FEEDS];
  logic [45:0]  sn_addr [FEEDS];
  logic [6:0]   sn_core [FEEDS];
  logic         rr_in_valid;
  logic [1:0]   rr_in_op;
  logic [3:0]   rr_in_hop;
  logic [15:0]  rr_in_addr;
  logic [63:0]  rr_in_data;
  wire          rr_out_valid;
  wire  [1:0]   rr_out_op;
  wire  [3:0]   rr_out_hop;
  wire  [15:0]  rr_out_addr;
  wire  [63:0]  rr_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  wire  [16:0]  scan_out;

  urchin_dca dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rp0_valid      (rp_valid[0]),
    .rp0_addr       (rp_addr[0]),
    .rp0_data       (rp_data[0]),
    .rp0_be         (rp_be[0]),
    .rp0_qh         (rp_qh[0]),
    .rp0_ready      (rp_ready[0]),
    .rp1_valid      (rp_valid[1]),
    .rp1_addr       (rp_addr[1]),
    .rp1_data       (rp_data[1]),
    .rp1_be         (rp_be[1]),
    .rp1_qh         (rp_qh[1]),
    .rp1_ready      (rp_ready[1]),
    .rp2_valid      (rp_valid[2]),
    .rp2_addr       (rp_addr[2]),
    .rp2_data       (rp_data[2]),
    .rp2_be         (rp_be[2]),
    .rp2_qh         (rp_qh[2]),
    .rp2_ready      (rp_ready[2]),
    .rp3_valid      (rp_valid[3]),
    .rp3_addr       (rp_addr[3]),
    .rp3_data       (rp_data[3]),
    .rp3_be         (rp_be[3]),
    .rp3_qh         (rp_qh[3]),
    .rp3_ready      (rp_ready[3]),
    .ms0_valid      (ms_valid[0]),
    .ms0_addr       (ms_addr[0]),
    .ms0_data       (ms_data[0]),
    .ms0_be         (ms_be[0]),
    .ms0_slice      (ms_slice[0]),
    .ms0_push       (ms_push[0]),
    .ms0_tag        (ms_tag[0]),
    .ms0_credit     (ms_credit[0]),
    .ms0_ack_valid  (ms_ack_valid[0]),
    .ms0_ack_tag    (ms_ack_tag[0]),
    .ms1_valid      (ms_valid[1]),
    .ms1_addr       (ms_addr[1]),
    .ms1_data       (ms_data[1]),
    .ms1_be         (ms_be[1]),
    .ms1_slice      (ms_slice[1]),
    .ms1_push       (ms_push[1]),
    .ms1_tag        (ms_tag[1]),
    .ms1_credit     (ms_credit[1]),
    .ms1_ack_valid  (ms_ack_valid[1]),
    .ms1_ack_tag    (ms_ack_tag[1]),
    .ms2_valid      (ms_valid[2]),
    .ms2_addr       (ms_addr[2]),
    .ms2_data       (ms_data[2]),
    .ms2_be         (ms_be[2]),
    .ms2_slice      (ms_slice[2]),
    .ms2_push       (ms_push[2]),
    .ms2_tag        (ms_tag[2]),
    .ms2_credit     (ms_credit[2]),
    .ms2_ack_valid  (ms_ack_valid[2]),
    .ms2_ack_tag    (ms_ack_tag[2]),
    .ms3_valid      (ms_valid[3]),
    .ms3_addr       (ms_addr[3]),
    .ms3_data       (ms_data[3]),
    .ms3_be         (ms_be[3]),
    .ms3_slice      (ms_slice[3]),
    .ms3_push       (ms_push[3]),
    .ms3_tag        (ms_tag[3]),
    .ms3_credit     (ms_credit[3]),
    .ms3_ack_valid  (ms_ack_valid[3]),
    .ms3_ack_tag    (ms_ack_tag[3]),
    .sn0_valid      (sn_valid[0]),
    .sn0_addr       (sn_addr[0]),
    .sn0_core       (sn_core[0]),
    .sn1_valid      (sn_valid[1]),
    .sn1_addr       (sn_addr[1]),
    .sn1_core       (sn_core[1]),
    .rr_clk         (rr_clk),
    .rr_rst_n       (rr_rst_n),
    .rr_in_valid    (rr_in_valid),
    .rr_in_op       (rr_in_op),
    .rr_in_hop      (rr_in_hop),
    .rr_in_addr     (rr_in_addr),
    .rr_in_data     (rr_in_data),
    .rr_out_valid   (rr_out_valid),
    .rr_out_op      (rr_out_op),
    .rr_out_hop     (rr_out_hop),
    .rr_out_addr    (rr_out_addr),
    .rr_out_data    (rr_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  dca_scoreboard scoreboard;
  dca_random     rng;
  string         test_name;
  int            seed;
  longint        serial;
  bit            finished;
  int            max_errors;

  localparam int S_RESET = 0;
  localparam int S_SWEEP = 1;
  localparam int S_LIVE = 2;

  int      fabric_state;
  bit      reset_request;
  bit      pulse_request;
  real     pulse_lead_ns;    // pulse falls this long before a rising edge
  real     pulse_trail_ns;   // and rises this long after it
  longint  fall_edge;
  longint  rise_edge;
  longint  live_edge;
  bit      ready_driven [PORTS];
  bit      ready_before [PORTS];
  int      first_cycle_accepts [PORTS];
  longint  ready_at_seven [2];

  // root-port drivers
  bit        port_busy [PORTS];
  dca_write  port_write [PORTS];
  dca_write  send_queue [PORTS][$];
  bit        stream_on [PORTS];
  bit [10:0] stream_queues [PORTS][$];
  int        stream_burst_low [PORTS];
  int        stream_burst_high [PORTS];
  int        stream_idle_percent [PORTS];
  bit        stream_round_robin [PORTS];
  longint    stream_left [PORTS];
  int        burst_left [PORTS];
  bit [10:0] burst_qh [PORTS];
  int        round_robin_index [PORTS];
  int        be_mode;

  // mesh-stop models
  bit        credit_hold [STOPS];
  int        credit_delay_low;
  int        credit_delay_high;
  longint    credit_due [STOPS][$];
  int        ack_delay_low;
  int        ack_delay_high;
  bit        ack_hold_all;
  bit        ack_hold_queue [int];
  int        ack_tag_list [$];
  longint    ack_due_list [$];
  int        ack_qh_list [$];
  int        stray_tag_list [$];

  // injection bookkeeping for the tests
  longint    injected_by_port_queue [int];
  longint    last_injection_edge [PORTS];
  longint    first_injection_edge [PORTS];
  longint    wait_limit [PORTS];
  longint    wait_max [PORTS];
  bit        log_injections;
  int        log_port [$];
  int        log_qh [$];
  int        log_stop [$];
  bit [7:0]  log_place [$];   // push and slice
  int        log_tag [$];
  longint    log_tick [$];
  longint    log_accept [$];

  // snoop drivers
  bit        snoop_queue_valid [FEEDS][$];
  bit [45:0] snoop_queue_addr [FEEDS][$];
  bit [6:0]  snoop_queue_core [FEEDS][$];
  int        snoop_random_percent [FEEDS];
  int        snoop_bank_only [FEEDS];
  int        snoop_pool_percent [FEEDS];
  bit [45:0] snoop_pool_addr [$];
  bit [6:0]  snoop_pool_core_a [$];
  bit [6:0]  snoop_pool_core_b [$];

  // queue to page binding for the learner
  bit [39:0] queue_page [int];
  int        next_ring_index;

  // SMALL UTILITIES
  function automatic void fail(string text);
    scoreboard.error(text);
  endfunction

  function automatic void clear_log();
    log_port.delete();
    log_qh.delete();
    log_stop.delete();
    log_place.delete();
    log_tag.delete();
    log_tick.delete();
    log_accept.delete();
  endfunction

  function automatic bit [45:0] random_addr();
    return 46'(rng.next());
  endfunction

  function automatic dca_write make_write(int port, bit [10:0] qh);
    dca_write w;
    w = new();
    w.port = port;
    w.qh = qh;
    w.serial = serial;
    w.addr = random_addr();
    w.data = rng.wide();
    w.data[47:0] = {2'(port), 46'(serial)};
    case (be_mode)
      0: w.be = rng.chance(80) ? '1 : rng.next();
      default: w.be = rng.next();
    endcase
    serial++;
    return w;
  endfunction

  // A handle whose disabled target lies on stop, bank given or random
  function automatic bit [10:0] home_queue(int stop, int bank = -1);
    bit [10:0] qh;
    qh = 11'(rng.next());
    qh[6:5] = 2'(stop);
    if (bank >= 0) begin
      qh[1:0] = 2'(bank);
    end
    return qh;
  endfunction

  function automatic bit [45:0] snoop_addr_for(bit [10:0] qh);
    return {queue_page[qh], 6'(rng.next())};
  endfunction

  // A page that misses the ring table and falls into bank
  function automatic bit [45:0] miss_addr(int bank = -1);
    bit [39:0] page;
    bit [10:0] index;
    index = 11'(rng.next());
    if (bank >= 0) begin
      index[2:0] = 3'(bank);
    end
    page = page_for_index(index, 40'(rng.next()) | 40'h80_0000_0000);
    return {page, 6'(rng.next())};
  endfunction

  // FABRIC AGENT
  // Everything on clk happens here at the falling edge. The outputs then show
  // the state after the last rising edge, and inputs are set for the next one.
  task automatic observe_stops(longint tick);
    dca_write w;
    int port;

    // nothing is judged before the first reset has acted
    if (tick <= 3) begin
      return;
    end
    for (int m = 0; m < STOPS; m++) begin
      if ($isunknown(ms_valid[m])) begin
        fail($sformatf("ms%0d_valid is unknown", m));
        continue;
      end
      if (ms_valid[m] !== 1'b1) begin
        continue;
      end
      if ($isunknown({ms_addr[m], ms_data[m], ms_be[m], ms_slice[m], ms_push[m], ms_tag[m]})) begin
        fail($sformatf("stop %0d injected unknown fields", m));
      end
      if (fabric_state != S_LIVE && tick >= fall_edge + reset_lag()) begin
        fail($sformatf("ms%0d_valid high during reset or sweep", m));
        continue;
      end
      port = scoreboard.inject(m, tick, ms_addr[m], ms_data[m], ms_be[m], ms_slice[m], ms_push[m],
                       ms_tag[m], w);
      if (port < 0) begin
        continue;
      end
      injected_by_port_queue[port * QUEUES + int'(w.qh)] =
        injected_by_port_queue.exists(port * QUEUES + int'(w.qh)) ?
        injected_by_port_queue[port * QUEUES + int'(w.qh)] + 1 : 1;
      // wait at the decision, from when the write could first have gone
      begin
        longint ready_tick;
        longint waited;
        ready_tick = w.accept_edge + LATENCY;
        if (last_injection_edge[port] + 1 > ready_tick) begin
          ready_tick = last_injection_edge[port] + 1;
        end
        waited = tick - ready_tick;
        if (waited > wait_max[port]) begin
          wait_max[port] = waited;
        end
        if (wait_limit[port] > 0 && waited > wait_limit[port]) begin
          fail($sformatf("port %0d write %0d of queue %0d waited %0d cycles, bound %0d", port,
                         w.serial, w.qh, waited, wait_limit[port]));
        end
      end
      if (log_injections) begin
        log_port.push_back(port);
        log_qh.push_back(w.qh);
        log_stop.push_back(m);
        log_place.push_back({ms_push[m], ms_slice[m]});
        log_tag.push_back(int'(ms_tag[m]));
        log_tick.push_back(tick);
        log_accept.push_back(w.accept_edge);
      end
      if (first_injection_edge[port] < 0) begin
        first_injection_edge[port] = tick;
      end
      last_injection_edge[port] = tick;
      if (fabric_state == S_LIVE) begin
        credit_due[m].push_back(tick + rng.range(credit_delay_low, credit_delay_high));
        ack_tag_list.push_back(ms_tag[m]);
        ack_due_list.push_back(tick + rng.range(ack_delay_low, ack_delay_high));
        ack_qh_list.push_back(w.qh);
      end
    end
  endtask

  task automatic check_ready(longint tick);
    bit any_high;
    bit all_high;
    for (int p = 0; p < PORTS; p++) begin
      if (tick > 3 && $isunknown(rp_ready[p])) begin
        fail($sformatf("rp%0d_ready is unknown", p));
      end
    end

    // Ready of the previous edge, now that its frees are known. Ready may
    // count an accept that valid did not make, so with seven writes buffered
    // either value is right.
    if (tick > 3 && fabric_state == S_LIVE && tick - 1 >= live_edge) begin
      for (int p = 0; p < PORTS; p++) begin
        longint occupancy;
        occupancy = scoreboard.accepted_total[p] - scoreboard.injected_total[p];
        if (occupancy > BUFFER_ENTRIES) begin
          fail($sformatf("port %0d holds %0d writes in an %0d-entry buffer", p, occupancy,
                         BUFFER_ENTRIES));
        end
        if (occupancy >= BUFFER_ENTRIES && ready_before[p]) begin
          fail($sformatf("rp%0d_ready high at edge %0d with the buffer full", p, tick - 1));
        end
        if (occupancy <= BUFFER_ENTRIES - 2 && !ready_before[p]) begin
          fail($sformatf("rp%0d_ready low at edge %0d with %0d of %0d entries used", p, tick - 1,
                         occupancy, BUFFER_ENTRIES));
        end
        if (occupancy == BUFFER_ENTRIES - 1) begin
          ready_at_seven[ready_before[p]]++;
        end
      end
    end

    if ((fabric_state == S_RESET && tick >= fall_edge + reset_lag()) || fabric_state == S_SWEEP) begin
      for (int p = 0; p < PORTS; p++) begin
        if (rp_ready[p] === 1'b1 && fabric_state == S_RESET) begin
          fail($sformatf("rp%0d_ready high during reset", p));
        end
      end
    end

    if (fabric_state == S_SWEEP) begin
      any_high = 0;
      all_high = 1;
      for (int p = 0; p < PORTS; p++) begin
        any_high |= rp_ready[p] === 1'b1;
        all_high &= rp_ready[p] === 1'b1;
      end
      if (any_high) begin
        if (!all_high) begin
          fail("root ports left the sweep at different edges");
        end
        if (tick != ready_edge()) begin
          fail($sformatf("rpP_ready rose at edge %0d, expected %0d after a %0d-cycle sweep",
                         tick, ready_edge(), SWEEP_CYCLES));
        end
        fabric_state = S_LIVE;
        live_edge = tick;
        scoreboard.learner_live = 1;
      end else if (tick >= ready_edge()) begin
        fail($sformatf("rpP_ready still low at edge %0d, expected high from edge %0d", tick,
                       ready_edge()));
        rise_edge = tick;
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      ready_before[p] = rp_ready[p] === 1'b1;
    end
  endtask

  task automatic clear_stop_models();
    for (int m = 0; m < STOPS; m++) begin
      credit_due[m].delete();
    end
    ack_tag_list.delete();
    ack_due_list.delete();
    ack_qh_list.delete();
  endtask

  // Edges from the fall of rst_n until ready and valid must be low: two
  // synchronizer stages and the output register, or the register alone in test mode
  function automatic int reset_lag();
    return test_mode === 1'b1 ? 1 : 3;
  endfunction

  // The sweep counts from the last edge of the logic reset, and ready rises
  // one edge after its last write
  function automatic longint ready_edge();
    return rise_edge + reset_lag() + SWEEP_CYCLES + 1;
  endfunction

  task automatic enter_reset(longint tick);
    fall_edge = tick;
    fabric_state = S_RESET;
    scoreboard.learner_live = 0;
    clear_stop_models();
  endtask

  // A pulse between two falling edges, seen by the rising edge alone
  task automatic drive_pulse(real lead_ns, real trail_ns);
    #(clk_period_ns / 2.0 - lead_ns);
    rst_n = 1'b0;
    #(lead_ns + trail_ns);
    rst_n = 1'b1;
  endtask

  task automatic drive_reset(longint tick);
    // a pulse shorter than three cycles has ended by now
    if (fabric_state == S_RESET && tick == fall_edge + 3) begin
      scoreboard.fabric_reset(tick);
      if (rst_n === 1'b1) begin
        fabric_state = S_SWEEP;
      end
    end
    if (pulse_request && rst_n === 1'b1) begin
      pulse_request = 0;
      enter_reset(tick);
      rise_edge = tick + 1;
      fork
        drive_pulse(pulse_lead_ns, pulse_trail_ns);
      join_none
    end else if (reset_request && rst_n === 1'b1) begin
      rst_n = 1'b0;
      enter_reset(tick);
    end else if (!reset_request && rst_n === 1'b0) begin
      rst_n = 1'b1;
      rise_edge = tick;
      if (tick >= fall_edge + 3) begin
        fabric_state = S_SWEEP;
      end
    end
  endtask

  task automatic drive_stops(longint tick);
    int chosen [$];
    int ports [$];
    for (int m = 0; m < STOPS; m++) begin
      int best;
      best = -1;
      if (!credit_hold[m]) begin
        foreach (credit_due[m][i]) begin
          if (credit_due[m][i] <= tick + 1 && (best < 0 || credit_due[m][i] < credit_due[m][best])) begin
            best = i;
          end
        end
      end
      ms_credit[m] = best >= 0;
      if (best >= 0) begin
        credit_due[m].delete(best);
        scoreboard.credit(m, tick + 1);
      end
    end

    // Up to one ack per ack port, in the order they fall due
    foreach (stray_tag_list[i]) begin
      if (chosen.size() < STOPS) begin
        chosen.push_back(-1 - stray_tag_list[i]);
      end
    end
    stray_tag_list.delete();
    if (fabric_state == S_LIVE) begin
      foreach (ack_tag_list[i]) begin
        if (chosen.size() >= STOPS) begin
          break;
        end
        if (ack_due_list[i] <= tick + 1 && !ack_hold_all &&
            !(ack_hold_queue.exists(ack_qh_list[i]) && ack_hold_queue[ack_qh_list[i]])) begin
          chosen.push_back(i);
        end
      end
    end
    for (int m = 0; m < STOPS; m++) begin
      ports.push_back(m);
    end
    ports.shuffle();
    for (int m = 0; m < STOPS; m++) begin
      ms_ack_valid[m] = 1'b0;
      ms_ack_tag[m] = 7'(rng.next());
    end
    foreach (chosen[k]) begin
      int tag;
      tag = chosen[k] < 0 ? -1 - chosen[k] : ack_tag_list[chosen[k]];
      ms_ack_valid[ports[k]] = 1'b1;
      ms_ack_tag[ports[k]] = 7'(tag);
      scoreboard.ack(tag, tick + 1);
    end
    for (int k = chosen.size() - 1; k >= 0; k--) begin
      if (chosen[k] >= 0) begin
        ack_tag_list.delete(chosen[k]);
        ack_due_list.delete(chosen[k]);
        ack_qh_list.delete(chosen[k]);
      end
    end
  endtask

  function automatic bit [10:0] stream_next_qh(int p);
    if (stream_round_robin[p]) begin
      bit [10:0] qh;
      qh = stream_queues[p][round_robin_index[p] % stream_queues[p].size()];
      round_robin_index[p]++;
      return qh;
    end
    if (burst_left[p] <= 0) begin
      burst_qh[p] = stream_queues[p][rng.below(stream_queues[p].size())];
      burst_left[p] = rng.range(stream_burst_low[p], stream_burst_high[p]);
    end
    burst_left[p]--;
    return burst_qh[p];
  endfunction

  task automatic drive_ports(longint tick);
    for (int p = 0; p < PORTS; p++) begin
      // valid set at the last falling edge met that cycle's ready
      if (port_busy[p] && ready_driven[p]) begin
        // An accept up to three edges after rst_n falls meets the logic reset
        // at the next edge and is lost, even when a short pulse has ended.
        if (fabric_state != S_RESET && tick > fall_edge + 3) begin
          scoreboard.accept(p, port_write[p], tick);
        end
        if (fabric_state == S_LIVE && tick == live_edge + 1) begin
          first_cycle_accepts[p]++;
        end
        port_busy[p] = 0;
      end
      if (!port_busy[p]) begin
        if (send_queue[p].size() > 0) begin
          port_write[p] = send_queue[p].pop_front();
          port_busy[p] = 1;
        end else if (stream_on[p] && stream_left[p] != 0 && stream_queues[p].size() > 0 &&
                     !rng.chance(stream_idle_percent[p])) begin
          port_write[p] = make_write(p, stream_next_qh(p));
          port_busy[p] = 1;
          if (stream_left[p] > 0) begin
            stream_left[p]--;
          end
        end
      end
      ready_driven[p] = rp_ready[p] === 1'b1;
      if (port_busy[p]) begin
        rp_valid[p] = 1'b1;
        rp_addr[p] = port_write[p].addr;
        rp_data[p] = port_write[p].data;
        rp_be[p] = port_write[p].be;
        rp_qh[p] = port_write[p].qh;
      end else begin
        rp_valid[p] = 1'b0;
        rp_addr[p] = random_addr();
        rp_data[p] = rng.wide();
        rp_be[p] = rng.next();
        rp_qh[p] = 11'(rng.next());
      end
    end
  endtask

  task automatic drive_snoops(longint tick);
    bit        valid [FEEDS];
    bit [45:0] addr [FEEDS];
    bit [6:0]  core [FEEDS];
    for (int s = 0; s < FEEDS; s++) begin
      valid[s] = 0;
      addr[s] = random_addr();
      core[s] = 7'(rng.next());
      if (snoop_queue_valid[s].size() > 0) begin
        valid[s] = snoop_queue_valid[s].pop_front();
        addr[s] = snoop_queue_addr[s].pop_front();
        core[s] = snoop_queue_core[s].pop_front();
      end else if (snoop_pool_percent[s] > 0 && snoop_pool_addr.size() > 0 &&
                   rng.chance(snoop_pool_percent[s])) begin
        int k;
        k = rng.below(snoop_pool_addr.size());
        valid[s] = 1;
        addr[s] = {snoop_pool_addr[k][45:6], 6'(rng.next())};
        core[s] = rng.chance(50) ? snoop_pool_core_a[k] : snoop_pool_core_b[k];
      end else if (rng.chance(snoop_random_percent[s])) begin
        valid[s] = 1;
        addr[s] = miss_addr(snoop_bank_only[s]);
      end
      sn_valid[s] = valid[s];
      sn_addr[s] = addr[s];
      sn_core[s] = core[s];
    end
    scoreboard.snoops(valid[0], addr[0], core[0], valid[1], addr[1], core[1], tick + 1);
  endtask

  always @(negedge clk) begin
    if (!finished) begin
      scoreboard.now = cycle;
      if (fabric_state == S_RESET && cycle == fall_edge + 3) begin
        drive_reset(cycle);
      end
      observe_stops(cycle);
      check_ready(cycle);
      drive_reset(cycle);
      drive_stops(cycle);
      drive_ports(cycle);
      drive_snoops(cycle);
      if (scoreboard.errors >= max_errors) begin
        finish_run();
      end
    end
  end

  // REGISTER RING AGENT
  class ring_request;
    bit [1:0]  op;
    bit [15:0] addr;
    bit [63:0] data;
    bit        done;
    bit        abandoned;
    bit [1:0]  answer_op;
    bit [63:0] answer_data;
    longint    sent_clk;
    longint    sent_rr;
    longint    done_clk;
  endclass

  ring_request ring_queue [$];
  ring_request ring_intruders [$];
  ring_request ring_outstanding;
  bit          ring_reset_request;
  int          ring_through_percent;
  bit          ring_first_after_reset;
  bit          ring_expect_valid [16];
  bit [1:0]    ring_expect_op [16];
  bit [3:0]    ring_expect_hop [16];
  bit [15:0]   ring_expect_addr [16];
  bit [63:0]   ring_expect_data [16];
  bit          ring_idle_required [16];
  longint      ring_forwarded;
  longint      ring_responses;
  longint      ring_errors;

  task automatic ring_observe(longint r);
    int slot;
    slot = int'(r % 16);
    if (r < 2) begin
      ring_expect_valid[slot] = 0;
      ring_idle_required[slot] = 0;
      return;
    end
    if ($isunknown(rr_out_valid)) begin
      fail("rr_out_valid is unknown");
    end else if (ring_expect_valid[slot]) begin
      if (rr_out_valid !== 1'b1 || rr_out_op !== ring_expect_op[slot] ||
          rr_out_hop !== ring_expect_hop[slot] || rr_out_addr !== ring_expect_addr[slot] ||
          rr_out_data !== ring_expect_data[slot]) begin
        fail($sformatf("ring cycle %0d: expected op %0d hop %0d addr %h data %h, saw valid %b op %0d hop %0d addr %h data %h",
                       r, ring_expect_op[slot], ring_expect_hop[slot], ring_expect_addr[slot],
                       ring_expect_data[slot], rr_out_valid, rr_out_op, rr_out_hop, rr_out_addr,
                       rr_out_data));
      end
      ring_forwarded++;
    end else if (rr_out_valid === 1'b1) begin
      if (ring_idle_required[slot]) begin
        fail($sformatf("ring cycle %0d: a packet left while rr_rst_n was low", r));
      end else if (ring_outstanding == null) begin
        fail($sformatf("ring cycle %0d: unexpected packet op %0d hop %0d addr %h", r, rr_out_op,
                       rr_out_hop, rr_out_addr));
      end else if (rr_out_op < OP_RESPONSE || rr_out_hop != 0 ||
                   rr_out_addr != ring_outstanding.addr) begin
        fail($sformatf("ring cycle %0d: bad answer op %0d hop %0d addr %h to a request for %h", r,
                       rr_out_op, rr_out_hop, rr_out_addr, ring_outstanding.addr));
      end else begin
        if (rr_out_op == OP_ERROR && rr_out_data !== ring_outstanding.data) begin
          fail($sformatf("ring cycle %0d: error answer for %h carries %h, not the request's %h", r,
                         ring_outstanding.addr, rr_out_data, ring_outstanding.data));
        end
        ring_outstanding.answer_op = rr_out_op;
        ring_outstanding.answer_data = rr_out_data;
        ring_outstanding.done_clk = cycle;
        ring_outstanding.done = 1;
        if (rr_out_op == OP_ERROR) begin
          ring_errors++;
        end else begin
          ring_responses++;
        end
        ring_outstanding = null;
      end
    end
    ring_expect_valid[slot] = 0;
    ring_idle_required[slot] = 0;
    if (ring_outstanding != null) begin
      if (r - ring_outstanding.sent_rr > 400) begin
        fail($sformatf("ring request for %h unanswered after 400 cycles", ring_outstanding.addr));
        ring_outstanding = null;
      end
    end
  endtask

  task automatic ring_drive(longint r);
    bit        valid;
    bit [1:0]  op;
    bit [3:0]  hop;
    bit [15:0] addr;
    bit [63:0] data;
    bit        consumed;
    int        slot;

    // the ring reset is synchronous and acts at the next rising edge
    if (ring_reset_request) begin
      rr_rst_n = 1'b0;
      ring_expect_valid[int'((r + 1) % 16)] = 0;
      ring_idle_required[int'((r + 1) % 16)] = 1;
      if (ring_outstanding != null) begin
        ring_outstanding.abandoned = 1;
        ring_outstanding = null;
      end
    end else begin
      rr_rst_n = 1'b1;
    end

    valid = 0;
    consumed = 0;
    op = 2'(rng.next());
    hop = 4'(rng.next());
    addr = 16'(rng.next());
    data = rng.next();
    if (ring_intruders.size() > 0 && ring_outstanding != null && !ring_first_after_reset) begin
      ring_request intruder;
      intruder = ring_intruders.pop_front();
      valid = 1;
      consumed = 1;
      op = intruder.op;
      hop = 0;
      addr = intruder.addr;
      data = intruder.data;
      intruder.sent_clk = cycle;
      intruder.sent_rr = r;
    end else if (ring_queue.size() > 0 && ring_outstanding == null &&
        (ring_first_after_reset || !rng.chance(ring_through_percent))) begin
      ring_outstanding = ring_queue.pop_front();
      valid = 1;
      consumed = 1;
      op = ring_outstanding.op;
      hop = 0;
      addr = ring_outstanding.addr;
      data = ring_outstanding.data;
      ring_outstanding.sent_clk = cycle;
      ring_outstanding.sent_rr = r;
      if (!rr_rst_n) begin
        ring_outstanding.abandoned = 1;
        ring_outstanding = null;
      end
    end else if (rng.chance(ring_through_percent) || ring_first_after_reset) begin
      valid = 1;
      if (rng.chance(50)) begin
        op = rng.chance(50) ? OP_READ : OP_WRITE;
        hop = 4'(rng.range(1, 15));
      end else begin
        op = rng.chance(50) ? OP_RESPONSE : OP_ERROR;
      end
    end
    ring_first_after_reset = 0;
    rr_in_valid = valid;
    rr_in_op = op;
    rr_in_hop = hop;
    rr_in_addr = addr;
    rr_in_data = data;

    slot = int'((r + 2) % 16);
    if (valid && !consumed && rr_rst_n) begin
      ring_expect_valid[slot] = 1;
      ring_expect_op[slot] = op;
      ring_expect_hop[slot] = op < OP_RESPONSE ? hop - 4'd1 : hop;
      ring_expect_addr[slot] = addr;
      ring_expect_data[slot] = data;
    end
  endtask

  always @(negedge rr_clk) begin
    if (!finished) begin
      ring_observe(rr_cycle);
      ring_drive(rr_cycle);
    end
  end

  // RUN CONTROL
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("ready with seven writes buffered: high %0d cycles, low %0d cycles", ready_at_seven[1],
             ready_at_seven[0]);
    $display("FIGURE cycles %0d", cycle);
    if (scoreboard.errors > 0) begin
      $display("BENCH FAIL: %0d error(s) in test %s", scoreboard.errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int n);
    repeat (n) @(posedge rr_clk);
  endtask

  task automatic wait_live(int limit = 2000);
    int waited;
    waited = 0;
    while (fabric_state != S_LIVE) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("the fabric never left reset");
        finish_run();
      end
    end
  endtask

  task automatic fabric_reset(int low_cycles);
    reset_request = 1;
    wait_cycles(low_cycles);
    reset_request = 0;
    wait_cycles(2);
    wait_live();
  endtask

  function automatic bit all_acked();
    return ack_tag_list.size() == 0;
  endfunction

  function automatic bit ports_quiet();
    for (int p = 0; p < PORTS; p++) begin
      if (port_busy[p] || send_queue[p].size() > 0 || (stream_on[p] && stream_left[p] != 0)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // every write injected and acknowledged
  function automatic bit traffic_idle();
    return ports_quiet() && scoreboard.pending_total() == 0 && all_acked();
  endfunction

  // Waits until every write is injected and acknowledged, then settle cycles more
  task automatic wait_idle(int limit = 20000, int settle = 8);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d writes pending, %0d acks due",
                       scoreboard.pending_total(), ack_tag_list.size()));
        finish_run();
      end
    end
    wait_cycles(settle);
  endtask

  task automatic wait_injected(int port, int limit = 5000);
    int waited;
    waited = 0;
    while (port_busy[port] || send_queue[port].size() > 0 || scoreboard.pending[port].size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d writes not injected after %0d cycles", port, limit));
        finish_run();
      end
    end
  endtask

  task automatic stop_streams();
    for (int p = 0; p < PORTS; p++) begin
      stream_on[p] = 0;
    end
  endtask

  task automatic stream(int port, bit [10:0] queues [$], int burst_low = 1, int burst_high = 8,
                        int idle = 0, longint count = -1, bit round_robin = 0);
    stream_queues[port] = queues;
    stream_burst_low[port] = burst_low;
    stream_burst_high[port] = burst_high;
    stream_idle_percent[port] = idle;
    stream_round_robin[port] = round_robin;
    stream_left[port] = count;
    burst_left[port] = 0;
    round_robin_index[port] = 0;
    stream_on[port] = 1;
  endtask

  task automatic send(int port, bit [10:0] qh, int count = 1);
    for (int i = 0; i < count; i++) begin
      send_queue[port].push_back(make_write(port, qh));
    end
  endtask

  function automatic longint injected_of(int port, bit [10:0] qh);
    int key;
    key = port * QUEUES + int'(qh);
    return injected_by_port_queue.exists(key) ? injected_by_port_queue[key] : 0;
  endfunction

  task automatic snoop(int feed, bit [45:0] addr, bit [6:0] core);
    snoop_queue_valid[feed].push_back(1);
    snoop_queue_addr[feed].push_back(addr);
    snoop_queue_core[feed].push_back(core);
  endtask

  task automatic snoop_gap(int feed, int cycles);
    for (int i = 0; i < cycles; i++) begin
      snoop_queue_valid[feed].push_back(0);
      snoop_queue_addr[feed].push_back(random_addr());
      snoop_queue_core[feed].push_back(7'(rng.next()));
    end
  endtask

  task automatic wait_snoops();
    while (snoop_queue_valid[0].size() > 0 || snoop_queue_valid[1].size() > 0) begin
      @(posedge clk);
    end
  endtask

  // RING ACCESSES
  task automatic ring_access(bit [1:0] op, bit [15:0] addr, bit [63:0] data,
                             output bit [1:0] answer_op, output bit [63:0] answer_data,
                             output longint sent_clk, output longint done_clk);
    ring_request request;
    request = new();
    request.op = op;
    request.addr = addr;
    request.data = data;
    ring_queue.push_back(request);
    while (!request.done && !request.abandoned) begin
      @(posedge rr_clk);
    end
    answer_op = request.done ? request.answer_op : OP_ERROR;
    answer_data = request.answer_data;
    sent_clk = request.sent_clk;
    done_clk = request.done_clk;
  endtask

  task automatic ring_write(bit [15:0] addr, bit [63:0] data);
    bit [1:0] answer_op;
    bit [63:0] answer_data;
    longint sent_clk;
    longint done_clk;
    ring_access(OP_WRITE, addr, data, answer_op, answer_data, sent_clk, done_clk);
    if (answer_op != OP_RESPONSE) begin
      fail($sformatf("write to register %h answered with op %0d", addr, answer_op));
      return;
    end
    if (answer_data != data && answer_data != (data & register_mask(addr))) begin
      fail($sformatf("write to register %h answered with data %h for %h", addr, answer_data, data));
    end
    if (addr < 16'h0080) begin
      scoreboard.affinity.map_write(addr[6:0], data[7:0], sent_clk, done_clk);
    end
    scoreboard.registers.write(addr, data);
  endtask

  task automatic ring_read(bit [15:0] addr, output bit [63:0] value);
    bit [1:0] answer_op;
    longint sent_clk;
    longint done_clk;
    ring_access(OP_READ, addr, '0, answer_op, value, sent_clk, done_clk);
    if (answer_op != OP_RESPONSE) begin
      fail($sformatf("read of register %h answered with op %0d", addr, answer_op));
    end
  endtask

  task automatic ring_check(bit [15:0] addr);
    bit [63:0] value;
    bit [63:0] expected;
    ring_read(addr, value);
    expected = scoreboard.registers.read_value(addr, 1'b1);
    if (scoreboard.registers.read_exact(addr) && value != expected) begin
      fail($sformatf("register %h read %h, expected %h", addr, value, expected));
    end
  endtask

  task automatic ring_expect_error(bit [1:0] op, bit [15:0] addr);
    bit [1:0] answer_op;
    bit [63:0] answer_data;
    longint sent_clk;
    longint done_clk;
    ring_access(op, addr, rng.next(), answer_op, answer_data, sent_clk, done_clk);
    if (answer_op != OP_ERROR) begin
      fail($sformatf("op %0d to unmapped register %h answered with op %0d", op, addr, answer_op));
    end
  endtask

  task automatic set_slice(int core, int slice, bit push);
    ring_write(16'(core), {56'h0, push, 7'(slice)});
  endtask

  task automatic set_learn_ctrl(bit enable, int threshold);
    ring_write(ADDR_LEARN_CTRL, {55'h0, enable, 4'h0, 4'(threshold)});
  endtask

  // Binds queue qh to a fresh ring-table entry with a random page
  task automatic bind_queue(bit [10:0] qh, int index = -1);
    bit [39:0] page;
    if (index < 0) begin
      index = next_ring_index;
      next_ring_index = (next_ring_index + 37) % RING_ENTRIES;
    end
    page = page_for_index(11'(index), 40'(rng.next()));
    queue_page[qh] = page;
    ring_write(ADDR_RING_TABLE + 16'(index), {1'b1, 12'h0, qh, page});
  endtask

  // Snoops qh by core and waits until the learner has surely acted
  task automatic train(bit [10:0] qh, bit [6:0] core, int feed = 0, int settle = 100);
    snoop(feed, snoop_addr_for(qh), core);
    wait_snoops();
    wait_cycles(settle);
  endtask

  task automatic counter_check(bit [15:0] addr, longint expected);
    bit [63:0] value;
    ring_read(addr, value);
    if (value != 64'(expected)) begin
      fail($sformatf("counter %h read %0d, expected %0d", addr, value, expected));
    end
  endtask

  // Each word write may count once or once per replica
  int retrain_scale;
  task automatic retrains_check(longint words);
    bit [63:0] value;
    ring_read(ADDR_RETRAINS, value);
    if (retrain_scale == 0 && words > 0) begin
      if (value == 64'(words)) begin
        retrain_scale = 1;
      end else if (value == 64'(4 * words)) begin
        retrain_scale = 4;
        $display("note: RETRAINS counts one per replica write");
      end
    end
    if (value != 64'(words * (retrain_scale == 0 ? 1 : retrain_scale))) begin
      fail($sformatf("RETRAINS read %0d for %0d changed entries", value, words));
    end
  endtask

  // Stops traffic, drains it and resets the stop models to their defaults
  task automatic settle_traffic();
    stop_streams();
    for (int s = 0; s < FEEDS; s++) begin
      snoop_random_percent[s] = 0;
      snoop_pool_percent[s] = 0;
    end
    for (int m = 0; m < STOPS; m++) begin
      credit_hold[m] = 0;
    end
    ack_hold_all = 0;
    ack_hold_queue.delete();
    wait_idle();
  endtask

  `include "urchin_dca_tests.svh"

  // START-UP AND DISPATCH
  longint watchdog_cycles;

  initial begin
    finished = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    max_errors = 1;
    void'($value$plusargs("max_errors=%d", max_errors));
    rng = new(longint'(seed) * 7919 + longint'(test_name.len()));
    scoreboard = new();
    serial = 1;
    retrain_scale = 0;
    be_mode = 0;
    watchdog_cycles = 200000;
    ready_at_seven[0] = 0;
    ready_at_seven[1] = 0;

    rst_n = 1'b0;
    rr_rst_n = 1'b0;
    reset_request = 1;
    pulse_request = 0;
    ring_reset_request = 1;
    fabric_state = S_RESET;
    fall_edge = 0;
    rise_edge = 0;
    live_edge = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    credit_delay_low = 1;
    credit_delay_high = 6;
    ack_delay_low = 3;
    ack_delay_high = 30;
    ack_hold_all = 0;
    log_injections = 0;
    next_ring_index = 5;
    ring_through_percent = 30;
    ring_first_after_reset = 0;
    ring_outstanding = null;
    ring_forwarded = 0;
    ring_responses = 0;
    ring_errors = 0;
    for (int i = 0; i < 16; i++) begin
      ring_expect_valid[i] = 0;
      ring_idle_required[i] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      port_busy[p] = 0;
      stream_on[p] = 0;
      stream_left[p] = -1;
      burst_left[p] = 0;
      round_robin_index[p] = 0;
      stream_idle_percent[p] = 0;
      stream_round_robin[p] = 0;
      ready_driven[p] = 0;
      ready_before[p] = 0;
      first_cycle_accepts[p] = 0;
      last_injection_edge[p] = -1;
      first_injection_edge[p] = -1;
      wait_limit[p] = 0;
      wait_max[p] = 0;
      rp_valid[p] = 1'b0;
      rp_addr[p] = '0;
      rp_data[p] = '0;
      rp_be[p] = '0;
      rp_qh[p] = '0;
    end
    for (int m = 0; m < STOPS; m++) begin
      credit_hold[m] = 0;
      ms_credit[m] = 1'b0;
      ms_ack_valid[m] = 1'b0;
      ms_ack_tag[m] = '0;
    end
    for (int s = 0; s < FEEDS; s++) begin
      snoop_random_percent[s] = 0;
      snoop_pool_percent[s] = 0;
      snoop_bank_only[s] = -1;
      sn_valid[s] = 1'b0;
      sn_addr[s] = '0;
      sn_core[s] = '0;
    end
    rr_in_valid = 1'b0;
    rr_in_op = '0;
    rr_in_hop = '0;
    rr_in_addr = '0;
    rr_in_data = '0;

    // both resets from the first edge on
    wait_ring_cycles(4);
    ring_reset_request = 0;
    wait_cycles(8);
    reset_request = 0;
    wait_live();

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "disabled":     test_disabled();
      "migrate":      test_migrate();
      "full":         test_full();
      "paused":       test_paused();
      "credits":      test_credits();
      "fabric_reset": test_fabric_reset();
      "ring_reset":   test_ring_reset();
      "regmap":       test_regmap();
      "learner":      test_learner();
      "model_check":  test_model_check();
      "random":       test_random();
      "rotation":     test_rotation();
      "new_queues":   test_new_queues();
      "stalled_stop": test_stalled_stop();
      "starved_port": test_starved_port();
      "three_ports":  test_three_ports();
      "allowed_first": test_allowed_first();
      "resume_take":  test_resume_take();
      "resume_next":  test_resume_next();
      "kept_entries": test_kept_entries();
      "never_given":  test_never_given();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    settle_traffic();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #1;
    void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

endmodule
