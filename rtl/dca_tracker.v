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
    reg  [ENTRIES-1:0]       zero_flag;
    reg  [ENTRIES-1:0]       near_flag;
    reg  [ENTRIES-1:0]       drain;
    reg  [ENTRIES-1:0]       reserved;
    reg  [ENTRIES*2-1:0]     owner;
    reg  [PORTS*ENTRIES-1:0] held;             // hit vector of the write at each decision
    reg  [PORTS*ENTRIES-1:0] held_rules;       // a copy for the rule checks

    // CHOICES REGISTERED A CYCLE AHEAD
    reg  [PORTS*ENTRIES-1:0] free_choice;          // choice k at [k*ENTRIES +: ENTRIES]
    reg                      victim_ok;
    reg  [ENTRIES-1:0]       victim_choice;
    reg  [1:0]               take_last;
    reg  [1:0]               reserve_last;
    reg  [4*7-1:0]           reservation_index;    // entry reserved by each port

    // LAST DECISION
    // The entries take the decision one edge after it is made, so the commit only reaches these registers.
    reg  [PORTS-1:0]         decision_commit;
    reg  [PORTS-1:0]         decision_take;        // rule 3 or 4
    reg  [PORTS-1:0]         decision_replace;     // rule 2
    reg  [PORTS-1:0]         decision_claim;
    reg  [PORTS-1:0]         decision_reserve;
    reg  [PORTS*ENTRIES-1:0] decision_entry;       // one-hot entry of each port
    reg  [43:0]              decision_qh;
    reg  [35:0]              decision_target;

    // Copies of the decision for the entries, so that the compares of the next decision see a small load.
    reg  [PORTS-1:0]         apply_commit;
    reg  [PORTS-1:0]         apply_take;
    reg  [PORTS-1:0]         apply_keep;           // rule 4
    reg  [PORTS-1:0]         apply_replace;
    reg  [PORTS-1:0]         apply_claim;
    reg  [PORTS-1:0]         apply_reserve;
    reg  [PORTS*ENTRIES-1:0] apply_entry;
    reg  [43:0]              apply_qh;
    reg  [35:0]              apply_target;

    // STOP REQUESTS AS THE CROSSBAR HOLDS THEM
    reg  [PORTS-1:0]         loaded_last;          // the write entered stage 3 at the last edge
    reg  [PORTS-1:0]         allowed_last;         // the write was allowed in the last cycle and stayed
    reg  [PORTS-1:0]         woken;                // allowed in the last cycle before its stop request was up
    reg  [15:0]              same_next_s2;         // bit a*4+b: port a's stage-2 handle equals port b's stage-3 handle
    reg  [15:0]              same_next_s3;

    // PER-ENTRY VIEW OF THE LAST DECISION
    wire [ENTRIES-1:0]       committed;        // commits not yet counted
    wire [ENTRIES-1:0]       given;
    wire [ENTRIES-1:0]       replaced;
    wire [ENTRIES-1:0]       claimed;
    wire [ENTRIES-1:0]       reserving;
    wire [ENTRIES*3-1:0]     pending;          // number of uncounted commits
    wire [ENTRIES*2-1:0]     claim_owner;
    wire [ENTRIES*2-1:0]     set_owner;        // the port that gives or retargets the entry
    wire [ENTRIES*9-1:0]     new_target;
    wire [ENTRIES*11-1:0]    new_qh;

    // first request after a port in round-robin order
    function [1:0] next_port;
        input [3:0] request;
        input [1:0] last_port;
        integer   r;
        reg       found;
        reg [1:0] candidate;
        begin
            next_port = last_port;
            found     = 1'b0;
            for (r = 1; r <= 4; r = r + 1) begin
                candidate = last_port + r[1:0];
                if (!found && request[candidate]) begin
                    next_port = candidate;
                    found     = 1'b1;
                end
            end
        end
    endfunction

    // port a comes before port b in round-robin order after a port
    function before_port;
        input [1:0] a;
        input [1:0] b;
        input [1:0] last_port;
        reg   [1:0] distance_a;
        reg   [1:0] distance_b;
        begin
            distance_a  = a - last_port - 2'd1;
            distance_b  = b - last_port - 2'd1;
            before_port = distance_a < distance_b;
        end
    endfunction

    genvar e;
    genvar b;
    genvar p;
    genvar k;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : last
            wire [PORTS-1:0] here = {apply_entry[3*ENTRIES + e], apply_entry[2*ENTRIES + e], apply_entry[ENTRIES + e], apply_entry[e]};
            wire [PORTS-1:0] writers = apply_commit & here;
            wire [PORTS-1:0] claimers = apply_claim & here;
            wire [PORTS-1:0] setters = (apply_take | apply_replace) & here;

            assign committed[e] = |writers;
            assign given[e]     = |(apply_take & here);
            assign replaced[e]  = |(apply_replace & here);
            assign claimed[e]   = |claimers;
            assign reserving[e] = |(apply_reserve & here);
            assign pending[e*3 +: 3]     = {2'b00, writers[0]} + {2'b00, writers[1]} + {2'b00, writers[2]} + {2'b00, writers[3]};
            assign claim_owner[e*2 +: 2] = next_port(claimers, owner[e*2 +: 2]);
            assign set_owner[e*2 +: 2]   = setters[0] ? 2'd0 : (setters[1] ? 2'd1 : (setters[2] ? 2'd2 : 2'd3));

            // every port that sets the target of one entry in a cycle has the same target, and one port takes it
            for (b = 0; b < 9; b = b + 1) begin : target_bit
                assign new_target[e*9 + b] = |(setters & {apply_target[27 + b], apply_target[18 + b], apply_target[9 + b], apply_target[b]});
            end
            for (b = 0; b < 11; b = b + 1) begin : handle_bit
                assign new_qh[e*11 + b] = |(apply_take & here & {apply_qh[33 + b], apply_qh[22 + b], apply_qh[11 + b], apply_qh[b]});
            end
        end
    endgenerate

    wire [1:0] reserve_port = apply_reserve[0] ? 2'd0 : (apply_reserve[1] ? 2'd1 : (apply_reserve[2] ? 2'd2 : 2'd3));

    // PER-ENTRY FLAGS
    wire [ENTRIES-1:0]       blocked;          // claimed or reserved at the next edge
    wire [ENTRIES-1:0]       zero;
    wire [ENTRIES-1:0]       pointed;
    wire [ENTRIES-1:0]       touched;          // committed, claimed or reserved by the last decision
    wire [ENTRIES-1:0]       eligible;
    wire [ENTRIES-1:0]       preferred;
    wire [ENTRIES-1:0]       open_same;        // rule 1 passes on a target match
    wire [ENTRIES-1:0]       open_claim;       // a write with another target may claim the drain
    wire [PORTS*ENTRIES-1:0] open_zero;        // rule 2 passes for port p unless a commit is uncounted
    wire [PORTS*ENTRIES-1:0] owned;            // reserved for port p

    // BIT PLANES FOR ONE-HOT SELECTS
    // Plane b holds bit b of a field for every entry, so a one-hot select is an AND and a balanced OR.
    wire [9*ENTRIES-1:0]     target_plane;
    wire [7*ENTRIES-1:0]     index_plane;
    wire [2*ENTRIES-1:0]     low_plane;        // count[1:0]
    wire [2*ENTRIES-1:0]     owner_plane;
    wire [ENTRIES-1:0]       count_small;      // count below four

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : planes
            for (b = 0; b < 9; b = b + 1) begin : target_bit
                assign target_plane[b*ENTRIES + e] = entry_target[e*9 + b];
            end
            for (b = 0; b < 7; b = b + 1) begin : index_bit
                assign index_plane[b*ENTRIES + e] = ((e >> b) & 1) == 1;
            end
            for (b = 0; b < 2; b = b + 1) begin : low_bit
                assign low_plane[b*ENTRIES + e]   = count[e*10 + b];
                assign owner_plane[b*ENTRIES + e] = owner[e*2 + b];
            end
            assign count_small[e]           = count[e*10 + 2 +: 8] == 8'd0;
        end

        // An entry that the last decision gives, claims or reserves is neither free nor a victim until the change is in.
        for (e = 0; e < ENTRIES; e = e + 1) begin : flags
            assign blocked[e]   = claimed[e] | reserving[e];
            assign zero[e]      = zero_flag[e] & ~committed[e];
            assign pointed[e]   = |(s3_valid & {held[3*ENTRIES + e], held[2*ENTRIES + e], held[ENTRIES + e], held[e]});
            assign touched[e]   = |((decision_commit | decision_claim | decision_reserve) &
                                    {decision_entry[3*ENTRIES + e], decision_entry[2*ENTRIES + e], decision_entry[ENTRIES + e], decision_entry[e]});
            assign eligible[e]  = valid[e] & ~drain[e] & ~reserved[e] & ~given[e] & ~blocked[e];
            assign preferred[e] = eligible[e] & ~pointed[e];
            assign open_same[e]  = ~reserved[e] & ~drain[e] & ~near_flag[e];
            assign open_claim[e] = ~reserved[e] & ~drain[e];
            assign owned[e]             = reserved[e] & (owner[e*2 +: 2] == 2'd0);
            assign owned[ENTRIES + e]   = reserved[e] & (owner[e*2 +: 2] == 2'd1);
            assign owned[2*ENTRIES + e] = reserved[e] & (owner[e*2 +: 2] == 2'd2);
            assign owned[3*ENTRIES + e] = reserved[e] & (owner[e*2 +: 2] == 2'd3);
        end

        for (p = 0; p < PORTS; p = p + 1) begin : open_port
            for (e = 0; e < ENTRIES; e = e + 1) begin : open_entry
                assign open_zero[p*ENTRIES + e] = ~reserved[e] & zero_flag[e] & (~drain[e] | (owner[e*2 +: 2] == p));
            end
        end
    endgenerate

    // CONFIRM THE REGISTERED CHOICES
    // A choice was free at the last edge but for the decision made then, and only that decision or a held
    // vector loaded since can take it. Each choice is one-hot and empty when there is none.
    wire [ENTRIES-1:0] choice_open;
    wire [PORTS-1:0]   alloc_ok;           // free choice k is confirmed
    wire [4*7-1:0]     free_index;
    wire [4*7-1:0]     taken_index;        // entry of each port's last decision

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : choice_entry
            assign choice_open[e] = ~valid[e] | (zero_flag[e] & ~drain[e] & ~reserved[e]);
        end

        for (k = 0; k < PORTS; k = k + 1) begin : choice
            wire [ENTRIES-1:0] chosen = free_choice[k*ENTRIES +: ENTRIES];

            assign alloc_ok[k] = |(chosen & ~touched & ~pointed);

            for (b = 0; b < 7; b = b + 1) begin : index_bit
                assign free_index[k*7 + b]  = |(chosen & index_plane[b*ENTRIES +: ENTRIES]);
                assign taken_index[k*7 + b] = |(decision_entry[k*ENTRIES +: ENTRIES] & index_plane[b*ENTRIES +: ENTRIES]);
            end
        end
    endgenerate

    // CONFIRMED CHOICES IN ORDER
    // Place r holds the r-th confirmed choice, so that a choice refused at this edge costs no write its cycle
    // while another is confirmed.
    wire [15:0]              place_of;         // bit r*4+k: choice k is the r-th confirmed one
    wire [PORTS-1:0]         place_ok;         // a confirmed choice at place r

    generate
        for (k = 0; k < PORTS; k = k + 1) begin : place_choice
            wire [2:0] below = (k > 0 ? {2'b00, alloc_ok[0]} : 3'd0) + (k > 1 ? {2'b00, alloc_ok[1]} : 3'd0) +
                               (k > 2 ? {2'b00, alloc_ok[2]} : 3'd0);

            for (b = 0; b < PORTS; b = b + 1) begin : place_rank
                assign place_of[b*4 + k] = alloc_ok[k] & (below == b);
            end
        end

        for (b = 0; b < PORTS; b = b + 1) begin : place_count
            assign place_ok[b] = |place_of[b*4 +: 4];
        end
    endgenerate

    wire victim_good = victim_ok & |(victim_choice & eligible);

    // HANDLE COMPARES
    // Bit a*4+b of same_s3 is set when the stage-3 handles of ports a and b match, of last_same when
    // port b's last decision was for port a's queue, and of settle when it gave or retargeted its entry.
    // One entry holds a handle, so a compare of handles tells which entry the last decision changed.
    wire [15:0]      same_s3;
    wire [15:0]      last_same;
    wire [15:0]      settle;
    wire [15:0]      settle_take;
    wire [15:0]      settle_target;
    wire [15:0]      given_same_s3;    // port b's take gives an entry to port a's handle at the next edge
    wire [PORTS-1:0] settling;
    wire [PORTS-1:0] settled_match;    // and to this write's target

    genvar a;
    generate
        for (a = 0; a < PORTS; a = a + 1) begin : compare_a
            for (b = 0; b < PORTS; b = b + 1) begin : compare_b
                assign same_s3[a*4 + b]       = s3_qh[a*11 +: 11] == s3_qh[b*11 +: 11];
                assign last_same[a*4 + b]     = decision_qh[b*11 +: 11] == s3_qh[a*11 +: 11];
                assign settle[a*4 + b]        = (decision_take[b] | decision_replace[b]) & last_same[a*4 + b];
                assign settle_take[a*4 + b]   = decision_take[b] & last_same[a*4 + b];
                assign settle_target[a*4 + b] = decision_target[b*9 +: 9] == s3_target[a*9 +: 9];
                assign given_same_s3[a*4 + b] = apply_take[b] & (loaded_last[a] ? same_next_s2[a*4 + b] : same_next_s3[a*4 + b]);
            end
            assign settling[a]      = |settle[a*4 +: 4];
            assign settled_match[a] = |(settle[a*4 +: 4] & settle_target[a*4 +: 4]);
        end
    endgenerate

    // PER-PORT VIEW OF THE HIT ENTRY
    wire [PORTS-1:0] hit;
    wire [PORTS-1:0] target_match;
    wire [PORTS-1:0] hit_claim;
    wire [PORTS-1:0] same_rule;
    wire [PORTS-1:0] own_rule;
    wire [PORTS-1:0] forward;          // rule 1 on the entry as the last decision leaves it
    wire [PORTS-1:0] reservation;
    wire [PORTS-1:0] reservation_ready;
    wire [27:0]      hit_tag;
    wire [27:0]      reservation_tag;
    wire [7:0]       hit_owner;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : port
            wire [ENTRIES-1:0] held_port  = held_rules[p*ENTRIES +: ENTRIES];
            wire [ENTRIES-1:0] held_other = held[p*ENTRIES +: ENTRIES];
            wire [ENTRIES-1:0] owned_port = owned[p*ENTRIES +: ENTRIES];

            wire [8:0] select_target;
            wire [6:0] held_index;
            wire       select_same    = |(held_port & open_same);
            wire       select_zero    = |(held_port & open_zero[p*ENTRIES +: ENTRIES]);
            // the hit entry against each port's last decision, with the late take and reserve bits last
            wire [PORTS-1:0] on_last;

            for (b = 0; b < PORTS; b = b + 1) begin : last_port
                assign on_last[b] = |(held_port & apply_entry[b*ENTRIES +: ENTRIES]);
            end

            wire       select_moving  = |(on_last & (apply_take | apply_reserve));
            wire       select_reserve = |(on_last & apply_reserve);
            wire       select_claim   = |(held_other & open_claim);
            wire       select_flag    = |(held_other & zero_flag);

            // the last decision on the hit entry, found by handle
            wire       held_counted   = |(decision_commit & last_same[p*4 +: 4]);
            wire       held_claimed   = |(decision_claim & last_same[p*4 +: 4]);
            wire       held_blocked   = held_claimed | select_reserve;
            wire       held_changing  = settling[p] | held_claimed | select_moving;
            wire       held_zero      = select_flag & ~held_counted;

            // one-hot selects, so no priority encoder sits on the decision path
            for (b = 0; b < 9; b = b + 1) begin : target_bit
                assign select_target[b] = |(held_port & target_plane[b*ENTRIES +: ENTRIES]);
            end
            for (b = 0; b < 7; b = b + 1) begin : index_bit
                assign held_index[b] = |(held_other & index_plane[b*ENTRIES +: ENTRIES]);
            end
            for (b = 0; b < 2; b = b + 1) begin : owner_bit
                assign hit_owner[p*2 + b] = |(held_other & owner_plane[b*ENTRIES +: ENTRIES]);
            end

            assign hit[p]               = s3_valid[p] & |(held_port & ~given);
            assign target_match[p]      = s3_target[p*9 +: 9] == select_target;
            assign hit_claim[p]         = select_claim & ~held_zero & ~held_changing;
            assign same_rule[p]         = target_match[p] & select_same;
            assign own_rule[p]          = hit[p] & ~held_changing & (same_rule[p] | (select_zero & ~held_counted));
            assign forward[p]           = s3_valid[p] & settled_match[p] & ~(hit[p] & held_blocked);
            assign reservation[p]       = |owned_port | decision_reserve[p];
            assign reservation_ready[p] = |(owned_port & zero);
            assign hit_tag[p*7 +: 7]         = held_index;
            assign reservation_tag[p*7 +: 7] = reservation_index[p*7 +: 7];
        end
    endgenerate

    // PORT ORDER ON ONE ENTRY
    // Writes of one queue are taken in order: one that was allowed in the last cycle first, then in round-robin
    // order after the entry's owner. The first whose own rule passes leads and sets the entry's target for
    // the cycle, and a write with another target waits. A write that waits itself keeps no one out. Without the first rule a write that has just become
    // allowed, and has no stop request yet, could lose its turn to a new write on another port every time.
    // Two writes that keep each other out both hit the entry, and the last decision did not change it.
    wire [PORTS-1:0] own_any = own_rule | forward;
    wire [15:0]      conflict;         // bit i*4+j: the writes of ports i and j keep each other out
    wire [15:0]      ahead;            // bit i*4+j: port i goes before port j
    reg  [PORTS-1:0] lead;
    reg  [PORTS-1:0] order_ok;
    integer          w;
    integer          x;
    integer          y;

    generate
        for (a = 0; a < PORTS; a = a + 1) begin : order_a
            for (b = 0; b < PORTS; b = b + 1) begin : order_b
                if (a == b) begin : self
                    assign conflict[a*4 + b] = 1'b0;
                    assign ahead[a*4 + b]    = 1'b0;
                end else begin : other
                    assign conflict[a*4 + b] = same_s3[a*4 + b] & (s3_target[a*9 +: 9] != s3_target[b*9 +: 9]);
                    assign ahead[a*4 + b]    = (allowed_last[a] & ~allowed_last[b]) |
                                               ((allowed_last[a] == allowed_last[b]) & before_port(a, b, hit_owner[a*2 +: 2]));
                end
            end
        end
    endgenerate

    always @* begin
        lead = own_any;
        for (x = 0; x < PORTS; x = x + 1) begin
            for (w = 0; w < PORTS; w = w + 1) begin
                if (own_any[w] & same_s3[w*4 + x] & ahead[w*4 + x]) begin
                    lead[x] = 1'b0;
                end
            end
        end

        order_ok = {PORTS{1'b1}};
        for (y = 0; y < PORTS; y = y + 1) begin
            for (x = 0; x < PORTS; x = x + 1) begin
                if (lead[x] & conflict[x*4 + y]) begin
                    order_ok[y] = 1'b0;
                end
            end
        end
    end

    // NEW ENTRY TAKES
    // Every port can take an entry in a cycle, by its own reservation or by a free choice. The writes that hit
    // no entry are ranked in take order, and the k-th one gets the k-th confirmed choice unless it uses its
    // reservation. The rank leaves the reservations out of the take path. Of the writes of one handle only
    // the first in take order may take an entry, so a handle is never in two entries. A write of the queue that
    // the last decision gave an entry never takes one: it commits into the given entry by rule 1 or waits
    // until its hit vector has followed.
    // The take order starts with the writes allowed in the last cycle before their stop request was up,
    // which commit in this cycle at the earliest, and goes on in round-robin order after take_last.
    wire [PORTS-1:0] miss = s3_valid & ~hit & ~settling;
    wire [15:0]      take_before;      // bit a*4+b: port a comes before port b
    wire [7:0]       take_rank;
    wire [PORTS-1:0] rank_ok;
    wire [PORTS-1:0] take_candidate;
    wire [PORTS-1:0] take_winner;
    wire [15:0]      pick;             // the confirmed choice of each port's rank

    generate
        for (a = 0; a < PORTS; a = a + 1) begin : take_order_a
            for (b = 0; b < PORTS; b = b + 1) begin : take_order_b
                if (a == b) begin : self
                    assign take_before[a*4 + b] = 1'b0;
                end else begin : other
                    assign take_before[a*4 + b] = (woken[a] & ~woken[b]) | ((woken[a] == woken[b]) & before_port(a, b, take_last));
                end
            end
        end

        for (p = 0; p < PORTS; p = p + 1) begin : take_port
            wire [PORTS-1:0] earlier    = {take_before[12 + p], take_before[8 + p], take_before[4 + p], take_before[p]};
            wire [PORTS-1:0] ahead_miss = miss & earlier;
            wire [PORTS-1:0] ahead_same = miss & same_s3[p*4 +: 4] & earlier;

            assign take_rank[p*2 +: 2]    = {1'b0, ahead_miss[0]} + {1'b0, ahead_miss[1]} + {1'b0, ahead_miss[2]} + {1'b0, ahead_miss[3]};
            assign rank_ok[p]        = place_ok[take_rank[p*2 +: 2]];
            assign take_candidate[p] = miss[p] & (reservation_ready[p] | rank_ok[p]);
            assign take_winner[p]    = take_candidate[p] & ~|ahead_same;
            assign pick[p*4 +: 4]    = place_of[take_rank[p*2 +: 2]*4 +: 4];
        end
    endgenerate

    assign allow = (own_any & order_ok) | take_winner;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : tag_select
            wire [6:0] picked   = ({7{pick[p*4]}} & free_index[0 +: 7]) | ({7{pick[p*4 + 1]}} & free_index[7 +: 7]) |
                                  ({7{pick[p*4 + 2]}} & free_index[14 +: 7]) | ({7{pick[p*4 + 3]}} & free_index[21 +: 7]);
            wire [6:0] miss_tag = reservation_ready[p] ? reservation_tag[p*7 +: 7] : picked;
            wire [6:0] settled_tag;

            for (b = 0; b < 7; b = b + 1) begin : settled_bit
                assign settled_tag[b] = |(settle_take[p*4 +: 4] & {taken_index[21 + b], taken_index[14 + b], taken_index[7 + b], taken_index[b]});
            end

            assign tag[p*7 +: 7] = hit[p] ? hit_tag[p*7 +: 7] : (settling[p] ? settled_tag : miss_tag);
        end
    endgenerate

    // WAITING WRITES: DRAIN CLAIMS AND VICTIM RESERVATION
    // Neither needs allow: no rule passes a write that claims a drain or wants a victim. A write that is
    // allowed but has no stop request yet commits in the next cycle at the earliest, so no other port claims
    // or reserves its entry in between. The reservation reads earlier signals than the claim and holds back
    // more often: for any write without a stop request, and for any write that could claim.
    wire [PORTS-1:0] requested = loaded_last | allowed_last;
    wire [PORTS-1:0] waking    = allow & ~requested;
    wire [PORTS-1:0] near_waking;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : waking_port
            assign near_waking[p] = |(waking & same_s3[p*4 +: 4] & ~(4'b0001 << p));
        end
    endgenerate

    wire [PORTS-1:0] claim = hit & ~target_match & hit_claim & ~near_waking;
    wire [PORTS-1:0] want_victim;

    // A write without a confirmed choice reserves, even when a choice is registered for its rank. Another
    // port that loads a hit vector onto that choice at every edge would otherwise keep it waiting forever.
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : victim_want
            assign want_victim[p] = miss[p] & ~reservation[p] & ~rank_ok[p];
        end
    endgenerate

    wire [1:0]       victim_port = next_port(want_victim, reserve_last);

    // a drain claim on the same entry wins, so the victim choice never takes over a claimed drain
    wire [PORTS-1:0] on_victim;

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : victim_held
            assign on_victim[p] = |(held[p*ENTRIES +: ENTRIES] & victim_choice);
        end
    endgenerate

    wire       reserve_go = |want_victim & victim_good & ~|(hit & ~target_match & hit_claim & on_victim) &
                            ~|(s3_valid & ~requested & on_victim);
    wire [6:0] victim_index;

    generate
        for (b = 0; b < 7; b = b + 1) begin : victim_index_bit
            assign victim_index[b] = |(victim_choice & index_plane[b*ENTRIES +: ENTRIES]);
        end
    endgenerate

    // REGISTER THE DECISION
    // The entry of each port is chosen without the commit: the hit entry, the entry given to its queue, the
    // own reservation, its free choice or, for a write that reserves, the victim choice.
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : decision_select
            wire [ENTRIES-1:0] ranked_choice = ({ENTRIES{pick[p*4]}} & free_choice[0 +: ENTRIES]) |
                                               ({ENTRIES{pick[p*4 + 1]}} & free_choice[ENTRIES +: ENTRIES]) |
                                               ({ENTRIES{pick[p*4 + 2]}} & free_choice[2*ENTRIES +: ENTRIES]) |
                                               ({ENTRIES{pick[p*4 + 3]}} & free_choice[3*ENTRIES +: ENTRIES]);
            wire [ENTRIES-1:0] miss_entry    = reservation_ready[p] ? owned[p*ENTRIES +: ENTRIES] : (rank_ok[p] ? ranked_choice : victim_choice);
            wire [ENTRIES-1:0] settled_entry = ({ENTRIES{settle_take[p*4]}} & decision_entry[0 +: ENTRIES]) |
                                               ({ENTRIES{settle_take[p*4 + 1]}} & decision_entry[ENTRIES +: ENTRIES]) |
                                               ({ENTRIES{settle_take[p*4 + 2]}} & decision_entry[2*ENTRIES +: ENTRIES]) |
                                               ({ENTRIES{settle_take[p*4 + 3]}} & decision_entry[3*ENTRIES +: ENTRIES]);
            wire [ENTRIES-1:0] new_entry     = settling[p] ? settled_entry : miss_entry;

            // The select reads the other copy of the vector, so that the decision's hit drives little. Without
            // a valid write the entry is not used.
            wire               held_any      = |(held[p*ENTRIES +: ENTRIES] & ~given);

            always @(posedge clk) begin
                decision_entry[p*ENTRIES +: ENTRIES] <= held_any ? held[p*ENTRIES +: ENTRIES] : new_entry;
                apply_entry[p*ENTRIES +: ENTRIES]    <= held_any ? held[p*ENTRIES +: ENTRIES] : new_entry;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            decision_commit  <= {PORTS{1'b0}};
            decision_take    <= {PORTS{1'b0}};
            decision_replace <= {PORTS{1'b0}};
            decision_claim   <= {PORTS{1'b0}};
            decision_reserve <= {PORTS{1'b0}};
            apply_commit     <= {PORTS{1'b0}};
            apply_take       <= {PORTS{1'b0}};
            apply_keep       <= {PORTS{1'b0}};
            apply_replace    <= {PORTS{1'b0}};
            apply_claim      <= {PORTS{1'b0}};
            apply_reserve    <= {PORTS{1'b0}};
        end else begin
            decision_commit  <= commit;
            decision_take    <= commit & ~hit & ~forward;
            decision_replace <= commit & hit & ~forward & ~same_rule;
            decision_claim   <= claim;
            decision_reserve <= {PORTS{reserve_go}} & (4'b0001 << victim_port);
            apply_commit     <= commit;
            apply_take       <= commit & ~hit & ~forward;
            apply_keep       <= commit & ~hit & ~forward & reservation_ready;
            apply_replace    <= commit & hit & ~forward & ~same_rule;
            apply_claim      <= claim;
            apply_reserve    <= {PORTS{reserve_go}} & (4'b0001 << victim_port);
        end
    end

    // the compares of the handles in stage 3 at the next edge with the handles of this decision
    generate
        for (a = 0; a < PORTS; a = a + 1) begin : next_a
            for (b = 0; b < PORTS; b = b + 1) begin : next_b
                always @(posedge clk) begin
                    same_next_s2[a*4 + b] <= s2_qh[a*11 +: 11] == s3_qh[b*11 +: 11];
                    same_next_s3[a*4 + b] <= same_s3[a*4 + b];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        decision_qh     <= s3_qh;
        decision_target <= s3_target;
        apply_qh        <= s3_qh;
        apply_target    <= s3_target;
    end

    // The take order moves past the last port that was allowed a take with its stop request up, whether or
    // not it committed. A port whose stop has no credits would otherwise come first in every cycle.
    wire [PORTS-1:0] take_moved = take_winner & requested;
    reg  [1:0]       take_next;
    integer          r;

    always @* begin
        take_next = take_last;
        for (r = 1; r <= PORTS; r = r + 1) begin
            if (take_moved[take_last + r[1:0]]) begin
                take_next = take_last + r[1:0];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            loaded_last  <= {PORTS{1'b0}};
            allowed_last <= {PORTS{1'b0}};
            woken        <= {PORTS{1'b0}};
            take_last    <= 2'd3;
            reserve_last <= 2'd3;
        end else begin
            loaded_last  <= s3_load;
            allowed_last <= allow & ~commit;
            woken        <= waking;
            take_last    <= take_next;
            if (reserve_go) begin
                reserve_last <= victim_port;
            end
        end
    end

    // ACK DECODE AND STRAY ACKS
    wire [4*ENTRIES-1:0] ack_hit;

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
            wire [1:0]         select_count;
            wire [PORTS-1:0]   select_last;
            reg  [2:0]         rank;
            integer            i;

            // the entry is selected before the uncounted commits are added, which keeps the commit registers' fan-out small
            for (b = 0; b < 2; b = b + 1) begin : low_bit
                assign select_count[b] = |(hit_port & low_plane[b*ENTRIES +: ENTRIES]);
            end
            for (b = 0; b < PORTS; b = b + 1) begin : last_port
                assign select_last[b] = decision_commit[b] & |(hit_port & decision_entry[b*ENTRIES +: ENTRIES]);
            end

            wire [2:0] select_low = {1'b0, select_count} + {2'b00, select_last[0]} + {2'b00, select_last[1]} + {2'b00, select_last[2]} + {2'b00, select_last[3]};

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
    // Every change comes from the decision registers, one edge after the decision.
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : entry
            wire [PORTS-1:0] acks     = {ack_hit[3*ENTRIES + e], ack_hit[2*ENTRIES + e], ack_hit[ENTRIES + e], ack_hit[e]};
            wire [PORTS-1:0] owners   = {owned[3*ENTRIES + e], owned[2*ENTRIES + e], owned[ENTRIES + e], owned[e]};
            wire             withdraw = |(owners & apply_commit & ~apply_keep);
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
                    zero_flag[e]          <= 1'b1;
                    near_flag[e]          <= 1'b0;
                    drain[e]              <= 1'b0;
                    reserved[e]           <= 1'b0;
                end else begin
                    valid[e]              <= valid[e] | given[e];
                    count[e*10 +: 10]     <= count_next;
                    zero_flag[e]          <= count_next == 10'd0;
                    near_flag[e]          <= count_next >= NEAR_MAX;
                    drain[e]              <= reserving[e] | claimed[e] | (drain[e] & ~given[e] & ~replaced[e] & ~withdraw);
                    reserved[e]           <= reserving[e] | (reserved[e] & ~given[e] & ~withdraw);
                end
            end

            always @(posedge clk) begin
                if (given[e]) begin
                    entry_qh[e*11 +: 11] <= new_qh[e*11 +: 11];
                end
                if (given[e] | replaced[e]) begin
                    entry_target[e*9 +: 9] <= new_target[e*9 +: 9];
                end
                if (reserving[e]) begin
                    owner[e*2 +: 2] <= reserve_port;
                end else if (claimed[e]) begin
                    owner[e*2 +: 2] <= claim_owner[e*2 +: 2];
                end else if (given[e] | replaced[e]) begin
                    owner[e*2 +: 2] <= set_owner[e*2 +: 2];
                end
            end
        end
    endgenerate

    // HELD HIT VECTORS
    // Each vector follows the entry given at this edge, so it always matches the registered entries. A new
    // vector is searched against the handles as this edge leaves them: the stage-2 handle is compared with
    // the registered handles and, apart, with the handles of the takes, so that no compare waits for the give.
    wire [15:0] given_same_s2;         // bit p*4+b: port b's take gives an entry to port p's stage-2 handle

    generate
        for (p = 0; p < PORTS; p = p + 1) begin : take_compare_p
            for (b = 0; b < PORTS; b = b + 1) begin : take_compare_b
                assign given_same_s2[p*4 + b] = apply_take[b] & (apply_qh[b*11 +: 11] == s2_qh[p*11 +: 11]);
            end
        end

        for (p = 0; p < PORTS; p = p + 1) begin : held_update
            wire [ENTRIES-1:0] loaded;
            wire [ENTRIES-1:0] given_s3;

            for (e = 0; e < ENTRIES; e = e + 1) begin : search_entry
                wire [PORTS-1:0] here = {apply_entry[3*ENTRIES + e], apply_entry[2*ENTRIES + e], apply_entry[ENTRIES + e], apply_entry[e]};
                wire             unchanged_match = valid[e] & ~given[e] & (entry_qh[e*11 +: 11] == s2_qh[p*11 +: 11]);

                assign loaded[e]   = unchanged_match | |(given_same_s2[p*4 +: 4] & here);
                assign given_s3[e] = |(given_same_s3[p*4 +: 4] & here);
            end

            wire [ENTRIES-1:0] kept   = (held[p*ENTRIES +: ENTRIES] & ~given) | given_s3;

            // Two copies of one vector, so that each drives half of the selects. The rule checks
            // are the longest path of the decision.
            always @(posedge clk) begin
                if (rst) begin
                    held[p*ENTRIES +: ENTRIES]       <= {ENTRIES{1'b0}};
                    held_rules[p*ENTRIES +: ENTRIES] <= {ENTRIES{1'b0}};
                end else if (s3_load[p]) begin
                    held[p*ENTRIES +: ENTRIES]       <= loaded;
                    held_rules[p*ENTRIES +: ENTRIES] <= loaded;
                end else begin
                    held[p*ENTRIES +: ENTRIES]       <= kept;
                    held_rules[p*ENTRIES +: ENTRIES] <= kept;
                end
            end
        end
    endgenerate

    // NEXT FREE AND VICTIM CHOICES
    // From registered state only, so the decision cycle only confirms them. The four free choices are the
    // first four candidates in tier order: entries never given, then zero entries, and both again for the
    // entries that the decision at this edge may take. An entry that the last decision changes is not free.
    localparam TIERS = 4;

    // The writes loaded at the last edge or woken take at most one choice each, in choice order, so the first
    // as many present choices as there are such writes are at risk. A write that waits for its stop is not
    // counted, so that its choices keep the entries never given ahead of zero entries.
    wire [2:0]           taker_count = {2'b00, loaded_last[0] | woken[0]} + {2'b00, loaded_last[1] | woken[1]} +
                                       {2'b00, loaded_last[2] | woken[2]} + {2'b00, loaded_last[3] | woken[3]};
    wire [PORTS-1:0]     row_at_risk = {taker_count > 3'd3, taker_count > 3'd2, taker_count > 3'd1, taker_count > 3'd0};
    wire [ENTRIES-1:0]   at_risk;

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : risk
            assign at_risk[e] = |(row_at_risk & {free_choice[3*ENTRIES + e], free_choice[2*ENTRIES + e],
                                                 free_choice[ENTRIES + e], free_choice[e]});
        end
    endgenerate

    wire [ENTRIES-1:0]   candidate = choice_open & ~pointed & ~touched;
    wire [TIERS*ENTRIES-1:0] ranked = {candidate & valid & at_risk, candidate & ~valid & at_risk,
                                       candidate & valid & ~at_risk, candidate & ~valid & ~at_risk};

    // CANDIDATES AHEAD OF EACH TIER
    // A prefix count over groups of four, each tier padded to whole groups, as a thermometer saturated at
    // four: bit i is set for more than i candidates. The last tier's own count is not needed.
    localparam TIER_GROUPS  = (ENTRIES + 3) / 4;
    localparam COUNT_GROUPS = (TIERS - 1) * TIER_GROUPS;
    localparam COUNT_LEVELS = $clog2(COUNT_GROUPS);

    wire [4*COUNT_GROUPS-1:0] total [0:COUNT_LEVELS] /* verilator split_var */;
    wire [4*TIERS-1:0]        ahead_count;
    wire [4*TIERS-1:0]        ahead_exact;     // bit i: exactly i candidates ahead

    generate
        for (b = 0; b < TIERS - 1; b = b + 1) begin : tier_group
            wire [4*TIER_GROUPS-1:0] bits = {{(4*TIER_GROUPS-ENTRIES){1'b0}}, ranked[b*ENTRIES +: ENTRIES]};

            for (k = 0; k < TIER_GROUPS; k = k + 1) begin : group
                wire [3:0] quad = bits[k*4 +: 4];

                assign total[0][(b*TIER_GROUPS + k)*4 +: 4] = {&quad,
                    (quad[0] & quad[1] & quad[2]) | (quad[0] & quad[1] & quad[3]) | (quad[0] & quad[2] & quad[3]) | (quad[1] & quad[2] & quad[3]),
                    (quad[0] & quad[1]) | (quad[0] & quad[2]) | (quad[0] & quad[3]) | (quad[1] & quad[2]) | (quad[1] & quad[3]) | (quad[2] & quad[3]),
                    |quad};
            end
        end

        for (p = 0; p < COUNT_LEVELS; p = p + 1) begin : stage
            for (k = 0; k < COUNT_GROUPS; k = k + 1) begin : span
                if (k >= (1 << p)) begin : merge
                    wire [3:0] here  = total[p][k*4 +: 4];
                    wire [3:0] prior = total[p][(k - (1 << p))*4 +: 4];

                    assign total[p + 1][k*4 +: 4] = {here[3] | prior[3] | (here[2] & prior[0]) | (here[1] & prior[1]) | (here[0] & prior[2]),
                                                     here[2] | prior[2] | (here[1] & prior[0]) | (here[0] & prior[1]),
                                                     here[1] | prior[1] | (here[0] & prior[0]),
                                                     here[0] | prior[0]};
                end else begin : hold
                    assign total[p + 1][k*4 +: 4] = total[p][k*4 +: 4];
                end
            end
        end

        for (b = 0; b < TIERS; b = b + 1) begin : tier_ahead
            if (b == 0) begin : first
                assign ahead_count[3:0] = 4'b0000;
            end else begin : later
                assign ahead_count[b*4 +: 4] = total[COUNT_LEVELS][(b*TIER_GROUPS - 1)*4 +: 4];
            end
            assign ahead_exact[b*4 +: 4] = {ahead_count[b*4 +: 3], 1'b1} & ~ahead_count[b*4 +: 4];
        end
    endgenerate

    // PICKS IN EACH TIER
    // The low and the high picks of a tier are its first two candidates from either end. The low picks fill
    // the first two choices while fewer than two candidates are ahead of the tier, and the high picks fill the
    // other two, past the entries that the low picks took.
    wire [PORTS*ENTRIES-1:0] free_next;
    wire [PORTS*TIERS*ENTRIES-1:0] tier_choice;   // choice k from tier b at [(k*TIERS + b)*ENTRIES +: ENTRIES]

    // only the picks are used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2*TIERS-1:0]   low_found_unused;
    wire [2*TIERS-1:0]   high_found_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (b = 0; b < TIERS; b = b + 1) begin : tier_pick
            wire [ENTRIES-1:0]   request = ranked[b*ENTRIES +: ENTRIES];
            wire [ENTRIES-1:0]   request_high;
            wire [2*ENTRIES-1:0] low_pick;
            wire [2*ENTRIES-1:0] high_pick;
            wire [3:0]           placed = ahead_exact[b*4 +: 4];

            for (e = 0; e < ENTRIES; e = e + 1) begin : mirror
                assign request_high[e] = request[ENTRIES - 1 - e];
            end

            dca_first_two #(
                .WIDTH (ENTRIES)
            ) u_low_pick (
                .request (request),
                .pick    (low_pick),
                .found   (low_found_unused[b*2 +: 2])
            );

            dca_first_two #(
                .WIDTH (ENTRIES)
            ) u_high_pick (
                .request (request_high),
                .pick    (high_pick),
                .found   (high_found_unused[b*2 +: 2])
            );

            for (e = 0; e < ENTRIES; e = e + 1) begin : entry_pick
                wire low_first   = low_pick[e];
                wire low_second  = low_pick[ENTRIES + e];
                wire high_first  = high_pick[ENTRIES - 1 - e];
                wire high_second = high_pick[2*ENTRIES - 1 - e];
                wire past_low    = placed[2] | (placed[1] & ~low_first) | (placed[0] & ~low_first & ~low_second);

                assign tier_choice[b*ENTRIES + e]             = placed[0] & low_first;
                assign tier_choice[(TIERS + b)*ENTRIES + e]   = (placed[0] & low_second) | (placed[1] & low_first);
                assign tier_choice[(2*TIERS + b)*ENTRIES + e] = past_low & high_first;
                assign tier_choice[(3*TIERS + b)*ENTRIES + e] = (past_low & high_second) | (placed[3] & high_first);
            end
        end

        // an entry is in one tier at most
        for (k = 0; k < PORTS; k = k + 1) begin : free_row
            for (e = 0; e < ENTRIES; e = e + 1) begin : free_entry
                wire [TIERS-1:0] in_tier;

                for (b = 0; b < TIERS; b = b + 1) begin : tier
                    assign in_tier[b] = tier_choice[(k*TIERS + b)*ENTRIES + e];
                end

                assign free_next[k*ENTRIES + e] = |in_tier;
            end
        end
    endgenerate

    // The victim choice goes on after the last one, and prefers entries that no held vector points to. A free
    // entry is left to the free choices, so the two never meet.
    wire [ENTRIES-1:0]   victim_fit       = eligible & ~candidate;
    wire [ENTRIES-1:0]   victim_preferred = preferred & ~candidate;
    wire [ENTRIES-1:0]   victim_after;
    wire [4*ENTRIES-1:0] victim_pick;
    wire                 victim_any;

    // only the prefix of the choice and the first of the requests are used
    /* verilator lint_off UNUSEDSIGNAL */
    wire [ENTRIES-1:0]   victim_first_unused;
    wire                 victim_any_unused;
    wire [4*ENTRIES-1:0] victim_below_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    dca_first_one #(
        .WIDTH (ENTRIES)
    ) u_victim_after (
        .request (victim_choice),
        .first   (victim_first_unused),
        .below   (victim_after),
        .any     (victim_any_unused)
    );

    dca_first_one #(
        .WIDTH (4*ENTRIES)
    ) u_victim_pick (
        .request ({victim_fit, victim_fit & victim_after, victim_preferred, victim_preferred & victim_after}),
        .first   (victim_pick),
        .below   (victim_below_unused),
        .any     (victim_any)
    );

    wire [ENTRIES-1:0] victim_next = victim_pick[ENTRIES-1:0] | victim_pick[2*ENTRIES-1:ENTRIES] | victim_pick[3*ENTRIES-1:2*ENTRIES] | victim_pick[4*ENTRIES-1:3*ENTRIES];

    always @(posedge clk) begin
        if (rst) begin
            free_choice   <= {PORTS*ENTRIES{1'b0}};
            victim_ok     <= 1'b0;
            victim_choice <= {ENTRIES{1'b0}};
        end else begin
            free_choice   <= free_next;
            victim_ok     <= victim_any;
            victim_choice <= victim_next;
        end
    end

    // one register per port, without a variable part-select, so every reader sees one structure
    generate
        for (p = 0; p < PORTS; p = p + 1) begin : reservation_entry
            always @(posedge clk) begin
                if (reserve_go && victim_port == p) begin
                    reservation_index[p*7 +: 7] <= victim_index;
                end
            end
        end
    endgenerate

endmodule
