// Active-queue tracker with held hit vectors, the commit rules and each entry's outstanding count.
module dca_tracker #(
    parameter ENTRIES = 96
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  s3_load,
    input  wire [43:0] s2_qh,
    input  wire [3:0]  s3_valid,
    input  wire [43:0] s3_qh,
    input  wire [35:0] s3_target,
    output wire [3:0]  allow,
    output wire [27:0] tag,
    input  wire [3:0]  commit,
    input  wire [3:0]  ack_valid,
    input  wire [27:0] ack_tag,
    output wire [2:0]  stray_acks
);

    localparam PORTS    = 4;
    localparam [9:0] NEAR_MAX = 10'd1016;    // room for four uncounted commits and four more

    // ENTRY STATE
    reg  [ENTRIES-1:0]       valid;
    reg  [ENTRIES*11-1:0]    entry_qh;
    reg  [ENTRIES*9-1:0]     entry_target;
    reg  [ENTRIES*10-1:0]    count;
    reg  [ENTRIES*3-1:0]     pending;          // commits of the last decision, counted at the next edge
    reg  [ENTRIES-1:0]       zero_flag;
    reg  [ENTRIES-1:0]       near_flag;
    reg  [ENTRIES-1:0]       drain;
    reg  [ENTRIES-1:0]       reserved;
    reg  [ENTRIES*2-1:0]     owner;
    reg  [PORTS*ENTRIES-1:0] held;             // hit vector of the write at each decision

    // CHOICES REGISTERED A CYCLE AHEAD
    reg                      free_ok;
    reg  [ENTRIES-1:0]       free_choice;
    reg                      victim_ok;
    reg  [ENTRIES-1:0]       victim_choice;
    reg  [1:0]               take_last;
    reg  [4*7-1:0]           reservation_index;    // entry reserved by each port

    // PER-ENTRY FLAGS
    wire [ENTRIES-1:0]       zero;
    wire [ENTRIES-1:0]       pointed;
    wire [ENTRIES-1:0]       free;
    wire [ENTRIES-1:0]       eligible;
    wire [ENTRIES-1:0]       preferred;
    wire [PORTS*ENTRIES-1:0] owned;            // reserved for port p

    // BIT PLANES FOR ONE-HOT SELECTS
    // Plane b holds bit b of a field for every entry, so a one-hot select is an AND and a balanced OR.
    wire [9*ENTRIES-1:0]     target_plane;
    wire [2*ENTRIES-1:0]     owner_plane;
    wire [7*ENTRIES-1:0]     index_plane;
    wire [3*ENTRIES-1:0]     low_plane;        // count[1:0] plus uncounted commits
    wire [ENTRIES-1:0]       count_small;      // count below four

    genvar e;
    genvar b;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : planes
            wire [2:0] low_sum = {1'b0, count[e*10 +: 2]} + pending[e*3 +: 3];

            for (b = 0; b < 9; b = b + 1) begin : target_bit
                assign target_plane[b*ENTRIES + e] = entry_target[e*9 + b];
            end
            for (b = 0; b < 7; b = b + 1) begin : index_bit
                assign index_plane[b*ENTRIES + e] = ((e >> b) & 1) == 1;
            end
            for (b = 0; b < 3; b = b + 1) begin : low_bit
                assign low_plane[b*ENTRIES + e] = low_sum[b];
            end
            assign owner_plane[e]           = owner[e*2];
            assign owner_plane[ENTRIES + e] = owner[e*2 + 1];
            assign count_small[e]           = count[e*10 + 2 +: 8] == 8'd0;
        end

        for (e = 0; e < ENTRIES; e = e + 1) begin : flags
            assign zero[e]      = zero_flag[e] & ~(|pending[e*3 +: 3]);
            assign pointed[e]   = |(s3_valid & {held[3*ENTRIES + e], held[2*ENTRIES + e], held[ENTRIES + e], held[e]});
            assign free[e]      = ~valid[e] | (zero[e] & ~drain[e] & ~reserved[e] & ~pointed[e]);
            assign eligible[e]  = valid[e] & ~drain[e] & ~reserved[e];
            assign preferred[e] = eligible[e] & ~pointed[e];
            assign owned[e]             = reserved[e] & (owner[e*2 +: 2] == 2'd0);
            assign owned[ENTRIES + e]   = reserved[e] & (owner[e*2 +: 2] == 2'd1);
            assign owned[2*ENTRIES + e] = reserved[e] & (owner[e*2 +: 2] == 2'd2);
            assign owned[3*ENTRIES + e] = reserved[e] & (owner[e*2 +: 2] == 2'd3);
        end
    endgenerate

    // CONFIRM THE REGISTERED CHOICES
    wire alloc_ok    = free_ok & |(free_choice & free);
    wire victim_good = victim_ok & |(victim_choice & eligible);

    wire [6:0] free_index;

    generate
        for (b = 0; b < 7; b = b + 1) begin : free_index_bit
            assign free_index[b] = |(free_choice & index_plane[b*ENTRIES +: ENTRIES]);
        end
    endgenerate

    // HANDLE COMPARES BETWEEN PORTS
    // Bit a*4+b of same_s3 is set when the stage-3 handles of ports a and b match, and of taker_s2 when
    // port a's stage-3 handle equals port b's stage-2 handle.
    wire [15:0] same_s3;
    wire [15:0] taker_s2;

    genvar a;
    generate
        for (a = 0; a < PORTS; a = a + 1) begin : compare_a
            for (b = 0; b < PORTS; b = b + 1) begin : compare_b
                assign same_s3[a*4 + b]  = s3_qh[a*11 +: 11] == s3_qh[b*11 +: 11];
                assign taker_s2[a*4 + b] = s3_qh[a*11 +: 11] == s2_qh[b*11 +: 11];
            end
        end
    endgenerate

    // PER-PORT VIEW OF THE HIT ENTRY
    wire [PORTS-1:0] hit;
    wire [PORTS-1:0] target_match;
    wire [PORTS-1:0] hit_reserved;
    wire [PORTS-1:0] hit_drain;
    wire [PORTS-1:0] hit_zero;
    wire [PORTS-1:0] own_rule;
    wire [PORTS-1:0] reservation;
    wire [PORTS-1:0] reservation_ready;
    wire [27:0]      hit_tag;
    wire [27:0]      reservation_tag;

    genvar p;
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : port
            wire [ENTRIES-1:0] held_port  = held[p*ENTRIES +: ENTRIES];
            wire [ENTRIES-1:0] owned_port = owned[p*ENTRIES +: ENTRIES];

            wire [8:0] select_target;
            wire [1:0] select_owner;
            wire [6:0] held_index;
            wire       select_drain    = |(held_port & drain);
            wire       select_reserved = |(held_port & reserved);
            wire       select_zero     = |(held_port & zero);
            wire       select_near     = |(held_port & near_flag);

            // one-hot selects, so no priority encoder sits on the decision path
            for (b = 0; b < 9; b = b + 1) begin : target_bit
                assign select_target[b] = |(held_port & target_plane[b*ENTRIES +: ENTRIES]);
            end
            for (b = 0; b < 2; b = b + 1) begin : owner_bit
                assign select_owner[b] = |(held_port & owner_plane[b*ENTRIES +: ENTRIES]);
            end
            for (b = 0; b < 7; b = b + 1) begin : index_bit
                assign held_index[b] = |(held_port & index_plane[b*ENTRIES +: ENTRIES]);
            end

            wire rule_same   = ~select_drain & target_match[p] & ~select_near;
            wire rule_retarget = select_zero & (~select_drain | (select_owner == p));

            assign hit[p]               = s3_valid[p] & |held_port;
            assign target_match[p]      = s3_target[p*9 +: 9] == select_target;
            assign hit_reserved[p]      = select_reserved;
            assign hit_drain[p]         = select_drain;
            assign hit_zero[p]          = select_zero;
            assign own_rule[p]          = hit[p] & ~select_reserved & (rule_same | rule_retarget);
            assign reservation[p]       = |owned_port;
            assign reservation_ready[p] = |(owned_port & zero);
            assign hit_tag[p*7 +: 7]         = held_index;
            assign reservation_tag[p*7 +: 7] = reservation_index[p*7 +: 7];
        end
    endgenerate

    // PORT ORDER ON ONE ENTRY
    // The lowest allowed port sets the entry's target for the cycle, and a higher port with another target waits.
    reg [PORTS-1:0] order_ok;
    integer         j;

    always @* begin
        order_ok = {PORTS{1'b1}};
        for (j = 1; j < PORTS; j = j + 1) begin
            if (own_rule[0] & same_s3[0*4 + j] & (s3_target[0 +: 9] != s3_target[j*9 +: 9])) begin
                order_ok[j] = 1'b0;
            end
            if (j > 1 && own_rule[1] & same_s3[1*4 + j] & (s3_target[9 +: 9] != s3_target[j*9 +: 9])) begin
                order_ok[j] = 1'b0;
            end
            if (j > 2 && own_rule[2] & same_s3[2*4 + j] & (s3_target[18 +: 9] != s3_target[j*9 +: 9])) begin
                order_ok[j] = 1'b0;
            end
        end
    end

    // NEW ENTRY TAKES
    // At most one write takes an entry per cycle, by a free entry or its own reservation, in round-robin order.
    wire [PORTS-1:0] take_candidate = s3_valid & ~hit & ({PORTS{alloc_ok}} | reservation_ready);
    reg  [PORTS-1:0] take_winner;
    reg              take_found;
    reg  [1:0]       take_port;
    integer          r;

    always @* begin
        take_winner = {PORTS{1'b0}};
        take_found  = 1'b0;
        take_port   = take_last;
        for (r = 1; r <= PORTS; r = r + 1) begin
            take_port = take_last + r[1:0];
            if (!take_found && take_candidate[take_port]) begin
                take_winner[take_port] = 1'b1;
                take_found             = 1'b1;
            end
        end
    end

    assign allow = (hit & own_rule & order_ok) | (s3_valid & ~hit & take_winner);

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : tag_select
            assign tag[p*7 +: 7] = hit[p] ? hit_tag[p*7 +: 7] : (reservation_ready[p] ? reservation_tag[p*7 +: 7] : free_index);
        end
    endgenerate

    // COMMIT EFFECTS
    wire [PORTS-1:0]         take_commit = commit & ~hit;
    wire [PORTS-1:0]         keep_reservation = take_commit & reservation_ready;
    wire [PORTS*ENTRIES-1:0] used;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : used_entry
            assign used[p*ENTRIES +: ENTRIES] = {ENTRIES{commit[p]}} & (hit[p] ? held[p*ENTRIES +: ENTRIES] : (reservation_ready[p] ? owned[p*ENTRIES +: ENTRIES] : free_choice));
        end
    endgenerate

    // the held vectors of other ports follow the entry given at this edge
    wire [PORTS-1:0] given_same_s3;
    wire [PORTS-1:0] given_same_s2;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : given_handle
            assign given_same_s3[p] = |(take_commit & {same_s3[3*4 + p], same_s3[2*4 + p], same_s3[1*4 + p], same_s3[0*4 + p]});
            assign given_same_s2[p] = |(take_commit & {taker_s2[3*4 + p], taker_s2[2*4 + p], taker_s2[1*4 + p], taker_s2[0*4 + p]});
        end
    endgenerate

    // one take per cycle, so one handle bus serves every entry
    wire [1:0]  take_index = take_commit[0] ? 2'd0 : (take_commit[1] ? 2'd1 : (take_commit[2] ? 2'd2 : 2'd3));
    wire [10:0] take_qh = s3_qh[take_index*11 +: 11];

    // WAITING WRITES: DRAIN CLAIMS AND VICTIM RESERVATION
    // neither needs allow: no rule passes a write that claims a drain or wants a victim
    wire [PORTS-1:0] claim = hit & ~target_match & ~hit_zero & ~hit_drain & ~hit_reserved;
    wire [PORTS-1:0] want_victim = s3_valid & ~hit & ~reservation & {PORTS{~alloc_ok}};
    wire [1:0]       victim_port = want_victim[0] ? 2'd0 : (want_victim[1] ? 2'd1 : (want_victim[2] ? 2'd2 : 2'd3));

    wire [ENTRIES-1:0] claimed;
    wire [ENTRIES*2-1:0] claim_owner;

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : claims
            wire [PORTS-1:0] claimers = claim & {held[3*ENTRIES + e], held[2*ENTRIES + e], held[ENTRIES + e], held[e]};
            assign claimed[e] = |claimers;
            assign claim_owner[e*2 +: 2] = claimers[0] ? 2'd0 : (claimers[1] ? 2'd1 : (claimers[2] ? 2'd2 : 2'd3));
        end
    endgenerate

    // a drain claim on the same entry wins, so the victim choice never takes over a claimed drain
    wire [PORTS-1:0]   on_victim;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : victim_held
            assign on_victim[p] = |(held[p*ENTRIES +: ENTRIES] & victim_choice);
        end
    endgenerate

    wire               reserve_go = |want_victim & victim_good & ~|(claim & on_victim);
    wire [6:0]         victim_index;

    generate
        for (b = 0; b < 7; b = b + 1) begin : victim_index_bit
            assign victim_index[b] = |(victim_choice & index_plane[b*ENTRIES +: ENTRIES]);
        end
    endgenerate
    wire [ENTRIES-1:0] reserve_here = {ENTRIES{reserve_go}} & victim_choice;

    // ACK DECODE AND STRAY ACKS
    wire [4*ENTRIES-1:0] ack_hit;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : ack_decode
            for (e = 0; e < ENTRIES; e = e + 1) begin : ack_entry
                assign ack_hit[k*ENTRIES + e] = ack_valid[k] & (ack_tag[k*7 +: 7] == e);
            end
        end
    endgenerate

    // an ack is stray when the acks ahead of it on lower ports already take its entry to zero
    wire [PORTS-1:0] stray;

    generate
        for (k = 0; k < 4; k = k + 1) begin : stray_check
            wire [ENTRIES-1:0] hit_port = ack_hit[k*ENTRIES +: ENTRIES];
            wire               in_range = |hit_port;
            wire               select_small = |(hit_port & count_small);
            wire [2:0]         select_low;
            reg  [2:0]         rank;
            integer            i;

            for (b = 0; b < 3; b = b + 1) begin : low_bit
                assign select_low[b] = |(hit_port & low_plane[b*ENTRIES +: ENTRIES]);
            end

            always @* begin
                rank = 3'd1;
                for (i = 0; i < k; i = i + 1) begin
                    if (ack_valid[i] && ack_tag[i*7 +: 7] == ack_tag[k*7 +: 7]) begin
                        rank = rank + 3'd1;
                    end
                end
            end

            assign stray[k] = ack_valid[k] & (~in_range | (select_small & (select_low < rank)));
        end
    endgenerate

    assign stray_acks = {2'b00, stray[0]} + {2'b00, stray[1]} + {2'b00, stray[2]} + {2'b00, stray[3]};

    // ENTRY UPDATE
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry
            wire [PORTS-1:0] writers  = {used[3*ENTRIES + e], used[2*ENTRIES + e], used[ENTRIES + e], used[e]};
            wire [PORTS-1:0] acks     = {ack_hit[3*ENTRIES + e], ack_hit[2*ENTRIES + e], ack_hit[ENTRIES + e], ack_hit[e]};
            wire [PORTS-1:0] owners   = {owned[3*ENTRIES + e], owned[2*ENTRIES + e], owned[ENTRIES + e], owned[e]};
            wire             given    = |(writers & ~hit);
            wire             replace  = |writers & (zero[e] | ~valid[e]);
            wire             withdraw = |(owners & commit & ~keep_reservation);
            wire [1:0]       first    = writers[0] ? 2'd0 : (writers[1] ? 2'd1 : (writers[2] ? 2'd2 : 2'd3));
            wire [2:0]       commits  = {2'b00, writers[0]} + {2'b00, writers[1]} + {2'b00, writers[2]} + {2'b00, writers[3]};
            wire [2:0]       decrements = {2'b00, acks[0]} + {2'b00, acks[1]} + {2'b00, acks[2]} + {2'b00, acks[3]};

            // the change is at most four either way, so the upper seven bits only step by one
            wire [6:0]       upper = count[e*10 + 3 +: 7];
            wire [4:0]       low = {2'b00, count[e*10 +: 3]} + {2'b00, pending[e*3 +: 3]} - {2'b00, decrements};
            wire             borrow = low[4];
            wire             carry = ~low[4] & low[3];
            wire [6:0]       upper_next = borrow ? upper - 7'd1 : (carry ? upper + 7'd1 : upper);
            wire             underflow = borrow & (upper == 7'd0);
            wire [9:0]       count_next = underflow ? 10'd0 : {upper_next, low[2:0]};

            always @(posedge clk) begin
                if (rst) begin
                    valid[e]              <= 1'b0;
                    count[e*10 +: 10]     <= 10'd0;
                    pending[e*3 +: 3]     <= 3'd0;
                    zero_flag[e]          <= 1'b1;
                    near_flag[e]          <= 1'b0;
                    drain[e]              <= 1'b0;
                    reserved[e]           <= 1'b0;
                end else begin
                    valid[e]              <= valid[e] | given;
                    count[e*10 +: 10]     <= count_next;
                    pending[e*3 +: 3]     <= commits;
                    zero_flag[e]          <= count_next == 10'd0;
                    near_flag[e]          <= count_next >= NEAR_MAX;
                    drain[e]              <= reserve_here[e] | claimed[e] | (drain[e] & ~replace & ~withdraw);
                    reserved[e]           <= reserve_here[e] | (reserved[e] & ~given & ~withdraw);
                end
            end

            always @(posedge clk) begin
                if (given) begin
                    entry_qh[e*11 +: 11] <= take_qh;
                end
                if (replace) begin
                    entry_target[e*9 +: 9] <= s3_target[first*9 +: 9];
                end
                if (reserve_here[e]) begin
                    owner[e*2 +: 2] <= victim_port;
                end else if (claimed[e]) begin
                    owner[e*2 +: 2] <= claim_owner[e*2 +: 2];
                end
            end
        end
    endgenerate

    // HELD HIT VECTORS
    wire [ENTRIES-1:0] given_any;

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : given_entry
            assign given_any[e] = |(take_commit & {used[3*ENTRIES + e], used[2*ENTRIES + e], used[ENTRIES + e], used[e]});
        end

        for (p = 0; p < PORTS; p = p + 1) begin : held_update
            wire [ENTRIES-1:0] search;

            for (e = 0; e < ENTRIES; e = e + 1) begin : search_entry
                assign search[e] = valid[e] & (entry_qh[e*11 +: 11] == s2_qh[p*11 +: 11]);
            end

            wire [ENTRIES-1:0] loaded = (search & ~given_any) | (given_any & {ENTRIES{given_same_s2[p]}});
            wire [ENTRIES-1:0] kept   = (held[p*ENTRIES +: ENTRIES] & ~given_any) | (given_any & {ENTRIES{given_same_s3[p]}});

            always @(posedge clk) begin
                if (rst) begin
                    held[p*ENTRIES +: ENTRIES] <= {ENTRIES{1'b0}};
                end else if (s3_load[p]) begin
                    held[p*ENTRIES +: ENTRIES] <= loaded;
                end else begin
                    held[p*ENTRIES +: ENTRIES] <= kept;
                end
            end
        end
    endgenerate

    // NEXT FREE AND VICTIM CHOICES
    // Round robin from the entry after the current choice, from registered state only, so the decision cycle only confirms them.
    wire [ENTRIES-1:0]   free_after;
    wire [ENTRIES-1:0]   victim_after;
    wire [2*ENTRIES-1:0] free_pick;
    wire [4*ENTRIES-1:0] victim_pick;
    wire                 free_any;
    wire                 victim_any;

    // only the prefix of the choices and the firsts of the requests are used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [ENTRIES-1:0]   free_first_unused;
    wire [ENTRIES-1:0]   victim_first_unused;
    wire                 free_any_unused;
    wire                 victim_any_unused;
    wire [2*ENTRIES-1:0] free_below_unused;
    wire [4*ENTRIES-1:0] victim_below_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    dca_first_one #(
        .WIDTH (ENTRIES)
    ) u_free_after (
        .request (free_choice),
        .first   (free_first_unused),
        .below   (free_after),
        .any     (free_any_unused)
    );

    dca_first_one #(
        .WIDTH (ENTRIES)
    ) u_victim_after (
        .request (victim_choice),
        .first   (victim_first_unused),
        .below   (victim_after),
        .any     (victim_any_unused)
    );

    // lower parts win: entries after the choice first, and preferred entries before other eligible ones
    dca_first_one #(
        .WIDTH (2*ENTRIES)
    ) u_free_pick (
        .request ({free, free & free_after}),
        .first   (free_pick),
        .below   (free_below_unused),
        .any     (free_any)
    );

    dca_first_one #(
        .WIDTH (4*ENTRIES)
    ) u_victim_pick (
        .request ({eligible, eligible & victim_after, preferred, preferred & victim_after}),
        .first   (victim_pick),
        .below   (victim_below_unused),
        .any     (victim_any)
    );

    wire [ENTRIES-1:0] free_next   = free_pick[ENTRIES-1:0] | free_pick[2*ENTRIES-1:ENTRIES];
    wire [ENTRIES-1:0] victim_next = victim_pick[ENTRIES-1:0] | victim_pick[2*ENTRIES-1:ENTRIES] | victim_pick[3*ENTRIES-1:2*ENTRIES] | victim_pick[4*ENTRIES-1:3*ENTRIES];

    always @(posedge clk) begin
        if (rst) begin
            free_ok       <= 1'b0;
            free_choice   <= {ENTRIES{1'b0}};
            victim_ok     <= 1'b0;
            victim_choice <= {ENTRIES{1'b0}};
            take_last     <= 2'd3;
        end else begin
            free_ok       <= free_any;
            free_choice   <= free_next;
            victim_ok     <= victim_any;
            victim_choice <= victim_next;
            if (|take_commit) begin
                take_last <= take_index;
            end
        end
    end

    always @(posedge clk) begin
        if (reserve_go) begin
            reservation_index[victim_port*7 +: 7] <= victim_index;
        end
    end

endmodule
