`timescale 1ns/1ps

module tracker_tb;

    parameter ENTRIES = 16;

    localparam FLIGHT     = 1536;
    localparam SCRIPT     = 4096;
    localparam WAIT_LIMIT = 600;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg  [3:0]  s3_load = 4'd0;
    reg  [43:0] s2_qh = 44'd0;
    reg  [3:0]  s3_valid = 4'd0;
    reg  [43:0] s3_qh = 44'd0;
    reg  [35:0] s3_target = 36'd0;
    wire [3:0]  allow;
    wire [27:0] tag;
    reg  [3:0]  commit = 4'd0;
    reg  [3:0]  ack_valid = 4'd0;
    reg  [27:0] ack_tag = 28'd0;
    wire [2:0]  stray_acks;

    dca_tracker #(
        .ENTRIES (ENTRIES)
    ) u_tracker (
        .clk        (clk),
        .rst        (rst),
        .s3_load    (s3_load),
        .s2_qh      (s2_qh),
        .s3_valid   (s3_valid),
        .s3_qh      (s3_qh),
        .s3_target  (s3_target),
        .allow      (allow),
        .tag        (tag),
        .commit     (commit),
        .ack_valid  (ack_valid),
        .ack_tag    (ack_tag),
        .stray_acks (stray_acks)
    );

    always #5 clk = ~clk;

    // PORT SOURCES
    // Each port takes writes from its script, or makes random ones when the script is empty and random traffic is on.
    reg  [10:0] script_qh [0:3][0:SCRIPT-1];
    reg  [8:0]  script_target [0:3][0:SCRIPT-1];
    integer     script_head [0:3];
    integer     script_tail [0:3];

    reg         stage2_valid [0:3];
    reg  [10:0] stage2_qh [0:3];
    reg  [8:0]  stage2_target [0:3];
    reg         stage3_valid [0:3];
    reg  [10:0] stage3_qh [0:3];
    reg  [8:0]  stage3_target [0:3];
    integer     waited [0:3];
    integer     worst_wait;
    integer     worst_port_wait [0:3];

    // ENVIRONMENT SETTINGS
    reg         random_traffic = 1'b0;
    integer     random_queues = 8;
    integer     random_base = 0;
    integer     migrate_percent = 5;
    integer     grant_percent = 70;
    reg         one_per_stop = 1'b1;
    reg         hold_acks = 1'b0;
    integer     ack_delay_min = 3;
    integer     ack_delay_max = 12;
    reg  [8:0]  queue_target [0:2047];
    reg  [8:0]  spread [0:3];

    // SCOREBOARD
    reg         flight_valid [0:FLIGHT-1];
    reg  [10:0] flight_qh [0:FLIGHT-1];
    reg  [8:0]  flight_target [0:FLIGHT-1];
    reg  [6:0]  flight_tag [0:FLIGHT-1];
    integer     flight_due [0:FLIGHT-1];
    integer     in_flight;

    integer     cycle = 0;
    integer     errors = 0;
    integer     commits_seen = 0;
    integer     stray_expected = 0;
    integer     stray_seen = 0;
    reg  [6:0]  forced_ack_tag [0:3];
    reg  [3:0]  forced_ack = 4'd0;

    integer     p;
    integer     q;
    integer     f;
    integer     slot;
    integer     ack_port;

    task automatic fail(input [8*96-1:0] message);
        begin
            errors = errors + 1;
            if (errors < 20) begin
                $display("ERROR cycle %0d: %0s", cycle, message);
            end
        end
    endtask

    task automatic push(input integer port, input integer queue, input integer target);
        begin
            script_qh[port][script_tail[port] % SCRIPT]     = queue[10:0];
            script_target[port][script_tail[port] % SCRIPT] = target[8:0];
            script_tail[port]                               = script_tail[port] + 1;
        end
    endtask

    // next write of a port into stage 2
    task automatic refill(input integer port);
        integer pick;
        begin
            if (script_head[port] != script_tail[port]) begin
                stage2_valid[port]  = 1'b1;
                stage2_qh[port]     = script_qh[port][script_head[port] % SCRIPT];
                stage2_target[port] = script_target[port][script_head[port] % SCRIPT];
                script_head[port]   = script_head[port] + 1;
            end else if (random_traffic && ($urandom % 100) < 90) begin
                pick = random_base + ($urandom % random_queues);
                if (($urandom % 100) < migrate_percent) begin
                    queue_target[pick] = spread[$urandom % 4];
                end
                stage2_valid[port]  = 1'b1;
                stage2_qh[port]     = pick[10:0];
                stage2_target[port] = queue_target[pick];
            end else begin
                stage2_valid[port] = 1'b0;
            end
        end
    endtask

    function automatic bit sources_idle();
        integer n;
        begin
            sources_idle = 1'b1;
            for (n = 0; n < 4; n = n + 1) begin
                if (stage2_valid[n] || stage3_valid[n] || script_head[n] != script_tail[n]) begin
                    sources_idle = 1'b0;
                end
            end
        end
    endfunction

    // ONE CYCLE, DRIVEN AT THE FALLING EDGE
    // As in the crossbar, a port requests its stop when a write loads and afterwards while the
    // tracker allowed it in the last cycle, and only a requesting port is granted.
    reg  [3:0] grant;
    reg  [3:0] requested = 4'd0;
    reg  [3:0] stop_used;
    integer    stop;
    integer    acks_now;

    always @(negedge clk) begin
        if (!rst) begin
            cycle = cycle + 1;

            // stage 2 and 3 to the tracker
            for (p = 0; p < 4; p = p + 1) begin
                s3_valid[p]            = stage3_valid[p];
                s3_qh[p*11 +: 11]      = stage3_qh[p];
                s3_target[p*9 +: 9]    = stage3_target[p];
                s2_qh[p*11 +: 11]      = stage2_valid[p] ? stage2_qh[p] : 11'h7ff;
            end

            // acks: forced ones first, then due writes in any order
            ack_valid      = forced_ack;
            acks_now       = 0;
            stray_expected = 0;
            for (ack_port = 0; ack_port < 4; ack_port = ack_port + 1) begin
                if (forced_ack[ack_port]) begin
                    ack_tag[ack_port*7 +: 7] = forced_ack_tag[ack_port];
                end
            end
            if (!hold_acks) begin
                for (ack_port = 0; ack_port < 4; ack_port = ack_port + 1) begin
                    if (!ack_valid[ack_port]) begin
                        f = $urandom % FLIGHT;
                        for (slot = 0; slot < FLIGHT && !ack_valid[ack_port]; slot = slot + 1) begin
                            q = (f + slot) % FLIGHT;
                            if (flight_valid[q] && flight_due[q] <= cycle) begin
                                ack_valid[ack_port]      = 1'b1;
                                ack_tag[ack_port*7 +: 7] = flight_tag[q];
                                flight_valid[q]          = 1'b0;
                                in_flight                = in_flight - 1;
                            end
                        end
                    end
                end
            end
            forced_ack = 4'd0;

            #1;

            // tracker outputs against the scoreboard
            if (stray_acks != 3'(stray_expected_count())) begin
                fail("stray ack count differs");
            end
            stray_seen = stray_seen + int'(stray_acks);

            // stop arbitration: a random grant among requesting, allowed writes, one per stop
            stop_used = 4'd0;
            for (p = 0; p < 4; p = p + 1) begin
                grant[p] = stage3_valid[p] && requested[p] && allow[p] && (($urandom % 100) < grant_percent);
                stop     = int'(stage3_target[p][6:5]);
                if (grant[p] && one_per_stop) begin
                    if (stop_used[stop]) begin
                        grant[p] = 1'b0;
                    end
                    stop_used[stop] = stop_used[stop] | grant[p];
                end
            end
            commit = grant;

            // commits, checked in port order
            for (p = 0; p < 4; p = p + 1) begin
                if (commit[p]) begin
                    check_commit(p, tag[p*7 +: 7]);
                    commits_seen = commits_seen + 1;
                    waited[p]    = 0;
                end else if (stage3_valid[p]) begin
                    waited[p] = waited[p] + 1;
                    if (waited[p] > worst_wait) begin
                        worst_wait = waited[p];
                    end
                    if (waited[p] > worst_port_wait[p]) begin
                        worst_port_wait[p] = waited[p];
                    end
                    if (waited[p] == WAIT_LIMIT) begin
                        fail("write waits past the limit");
                    end
                end
            end

            // stage 3 loads from stage 2
            for (p = 0; p < 4; p = p + 1) begin
                requested[p] = allow[p] && !commit[p];
                s3_load[p] = stage2_valid[p] && (!stage3_valid[p] || commit[p]);
                if (s3_load[p]) begin
                    requested[p]     = 1'b1;
                    stage3_valid[p]  = 1'b1;
                    stage3_qh[p]     = stage2_qh[p];
                    stage3_target[p] = stage2_target[p];
                    refill(p);
                end else if (commit[p]) begin
                    stage3_valid[p] = 1'b0;
                end
                if (!stage2_valid[p]) begin
                    refill(p);
                end
            end
        end
    end

    // genuine acks are never stray, forced ones are stray when the test says so
    integer forced_stray = 0;

    function automatic integer stray_expected_count();
        begin
            stray_expected_count = forced_stray;
            forced_stray = 0;
        end
    endfunction

    task automatic check_commit(input integer port, input [6:0] entry_tag);
        integer n;
        integer free_slot;
        begin
            for (n = 0; n < FLIGHT; n = n + 1) begin
                if (flight_valid[n] && flight_qh[n] == stage3_qh[port] && flight_target[n] != stage3_target[port]) begin
                    fail("write passes an earlier write of its queue to another target");
                end
                if (flight_valid[n] && flight_qh[n] == stage3_qh[port] && flight_tag[n] != entry_tag) begin
                    fail("one queue in flight under two tags");
                end
                if (flight_valid[n] && flight_tag[n] == entry_tag && flight_qh[n] != stage3_qh[port]) begin
                    fail("write commits into another queue's entry");
                end
            end
            if (entry_tag >= ENTRIES) begin
                fail("tag outside the tracker");
            end
            free_slot = -1;
            for (n = 0; n < FLIGHT && free_slot < 0; n = n + 1) begin
                if (!flight_valid[n]) begin
                    free_slot = n;
                end
            end
            if (free_slot < 0) begin
                fail("scoreboard full");
            end else begin
                flight_valid[free_slot]  = 1'b1;
                flight_qh[free_slot]     = stage3_qh[port];
                flight_target[free_slot] = stage3_target[port];
                flight_tag[free_slot]    = entry_tag;
                flight_due[free_slot]    = cycle + ack_delay_min + ($urandom % ack_delay_max);
                in_flight                = in_flight + 1;
            end
        end
    endtask

    task automatic run_until_idle(input integer limit);
        integer n;
        begin
            n = 0;
            while ((!sources_idle() || in_flight != 0) && n < limit) begin
                @(posedge clk);
                n = n + 1;
            end
            if (n == limit) begin
                fail("traffic did not drain");
            end
            repeat (4) @(posedge clk);
        end
    endtask

    task automatic start_sources();
        integer n;
        begin
            for (n = 0; n < 4; n = n + 1) begin
                if (!stage2_valid[n]) begin
                    refill(n);
                end
            end
        end
    endtask

    // TESTS
    integer passed = 0;
    integer failed = 0;
    integer errors_before;
    integer n;
    integer m;
    integer commits_before;

    task automatic finish_test(input [8*48-1:0] name);
        begin
            if (errors == errors_before) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", name);
            end
            errors_before = errors;
        end
    endtask

    initial begin
        for (p = 0; p < 4; p = p + 1) begin
            script_head[p]   = 0;
            script_tail[p]   = 0;
            stage2_valid[p]  = 1'b0;
            stage3_valid[p]  = 1'b0;
            waited[p]        = 0;
            worst_port_wait[p] = 0;
        end
        for (f = 0; f < FLIGHT; f = f + 1) begin
            flight_valid[f] = 1'b0;
        end
        for (q = 0; q < 2048; q = q + 1) begin
            queue_target[q] = 9'h040;
        end
        spread[0] = 9'h005;
        spread[1] = 9'h025;
        spread[2] = 9'h045;
        spread[3] = 9'h100;
        in_flight     = 0;
        worst_wait    = 0;
        errors_before = 0;

        repeat (3) @(posedge clk);
        rst = 1'b0;
        repeat (2) @(posedge clk);

        // stray acks after reset
        @(posedge clk);
        forced_ack        = 4'b0011;
        forced_ack_tag[0] = 7'd5;
        forced_ack_tag[1] = 7'd5;
        forced_stray      = 2;
        @(posedge clk);
        forced_ack        = 4'b1000;
        forced_ack_tag[3] = 7'd127;
        forced_stray      = 1;
        repeat (2) @(posedge clk);
        if (stray_seen != 3) begin
            fail("stray acks not counted");
        end
        finish_test("stray acks to idle and missing entries");

        // two ports, one queue and one target, committing in one cycle
        one_per_stop = 1'b0;
        grant_percent = 100;
        for (n = 0; n < 20; n = n + 1) begin
            push(0, 3, 9'h041);
            push(1, 3, 9'h041);
        end
        start_sources();
        run_until_idle(2000);
        one_per_stop = 1'b1;
        finish_test("one queue on two ports");

        // the drain owner commits while another port streams the old target
        grant_percent = 100;
        for (n = 0; n < 300; n = n + 1) begin
            push(0, 7, 9'h042);
        end
        start_sources();
        repeat (20) @(posedge clk);
        push(1, 7, 9'h061);
        commits_before = commits_seen;
        run_until_idle(20000);
        if (worst_wait >= 100) begin
            fail("migrating write waited too long behind the stream");
        end
        finish_test("drain owner goes first");

        // full tracker: a new queue reserves a victim and takes it when it drains
        hold_acks = 1'b1;
        worst_wait = 0;
        for (n = 0; n < ENTRIES; n = n + 1) begin
            push(n % 3 + 1, 100 + n, 9'h043);
        end
        start_sources();
        m = 0;
        while (!sources_idle() && m < ENTRIES * 4) begin
            @(posedge clk);
            m = m + 1;
        end
        if (!sources_idle()) begin
            fail("the tracker did not fill");
        end
        push(0, 900, 9'h044);
        start_sources();
        repeat (40) @(posedge clk);
        if (!stage3_valid[0] || allow[0]) begin
            fail("write of a new queue passed a full tracker");
        end
        hold_acks = 1'b0;
        run_until_idle(5000);
        finish_test("victim when the tracker is full");

        // new queues keep arriving on port 0 while the other ports keep every entry busy
        for (n = 0; n < 4; n = n + 1) begin
            worst_port_wait[n] = 0;
        end
        grant_percent = 100;
        ack_delay_min = 30;
        ack_delay_max = 10;
        for (n = 0; n < 3000; n = n + 1) begin
            push(n % 3 + 1, 100 + (n % ENTRIES), spread[(n % ENTRIES) % 3]);
        end
        start_sources();
        repeat (60) @(posedge clk);
        for (n = 0; n < 30; n = n + 1) begin
            push(0, 1100 + n, 9'h065);
        end
        start_sources();
        run_until_idle(40000);
        $display("worst wait of the new queues %0d cycles", worst_port_wait[0]);
        if (worst_port_wait[0] >= 150) begin
            fail("a new queue waited too long for a victim");
        end
        ack_delay_min = 3;
        ack_delay_max = 12;
        finish_test("new queues against busy entries");

        // a paused queue resumes while other ports allocate new queues with stalls
        grant_percent = 40;
        for (n = 0; n < 200; n = n + 1) begin
            push(0, 5, 9'h041);
            push(1, 200 + (n % (ENTRIES + 4)), 9'h042);
            push(2, 5, 9'h041);
            push(3, 300 + (n % 7), 9'h060);
        end
        start_sources();
        run_until_idle(40000);
        finish_test("paused queue against allocations");

        // random traffic with migrations and more queues than entries
        random_traffic  = 1'b1;
        random_queues   = ENTRIES + ENTRIES / 2;
        random_base     = 400;
        grant_percent   = 70;
        migrate_percent = 5;
        start_sources();
        repeat (60000) @(posedge clk);
        random_traffic = 1'b0;
        run_until_idle(20000);
        finish_test("random traffic with migrations");

        // random traffic on few queues, many ports per queue, both stop rules
        random_traffic  = 1'b1;
        random_queues   = 3;
        random_base     = 600;
        one_per_stop    = 1'b0;
        migrate_percent = 10;
        start_sources();
        repeat (30000) @(posedge clk);
        random_traffic = 1'b0;
        run_until_idle(20000);
        one_per_stop = 1'b1;
        finish_test("random traffic on three queues");

        // no entry leaks: with acks held every entry takes a new queue at once
        hold_acks = 1'b1;
        grant_percent = 100;
        worst_wait = 0;
        for (n = 0; n < ENTRIES; n = n + 1) begin
            push(n % 4, 1000 + n, 9'h045);
        end
        start_sources();
        repeat (ENTRIES * 4 + 20) @(posedge clk);
        if (!sources_idle()) begin
            fail("an entry did not come free after the traffic drained");
        end
        hold_acks = 1'b0;
        run_until_idle(5000);
        finish_test("every entry free after drain");

        // near the count maximum: four ports on one queue stop short of overflow
        hold_acks     = 1'b1;
        one_per_stop  = 1'b0;
        grant_percent = 100;
        for (n = 0; n < 300; n = n + 1) begin
            for (m = 0; m < 4; m = m + 1) begin
                push(m, 1500, 9'h046);
            end
        end
        start_sources();
        repeat (400) @(posedge clk);
        if (in_flight > 1023 || in_flight < 1016) begin
            fail("count did not stop at its maximum");
        end
        if (sources_idle()) begin
            fail("writes passed a count at its maximum");
        end
        $display("in flight at the count maximum: %0d", in_flight);
        hold_acks = 1'b0;
        run_until_idle(20000);
        one_per_stop = 1'b1;
        finish_test("count maximum");

        $display("worst wait %0d cycles, %0d commits, %0d entries", worst_wait, commits_seen, ENTRIES);
        $display("tracker: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "tracker unit test failed");
        end
        $finish;
    end

endmodule
