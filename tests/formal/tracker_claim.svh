    // ENVIRONMENT
    // The run starts in reset, the crossbar commits only allowed writes, and a port's stage-3 handle
    // changes only at a load, to the handle offered at the edge before.
    reg         checked = 1'b0;
    reg  [3:0]  last_load;
    reg  [43:0] last_s2_qh;
    reg  [43:0] last_s3_qh;

    always @(posedge clk) begin
        checked    <= 1'b1;
        last_load  <= s3_load;
        last_s2_qh <= s2_qh;
        last_s3_qh <= s3_qh;
    end

    always @* begin
        assume ((commit & ~allow) == 4'd0);
        if (!checked) begin
            assume (rst);
        end
    end

    genvar check_p;
    genvar check_e;
    genvar check_f;

    generate
        for (check_p = 0; check_p < PORTS; check_p = check_p + 1) begin : stage3_handle
            always @* begin
                if (checked) begin
                    assume (s3_qh[check_p*11 +: 11] == (last_load[check_p] ? last_s2_qh[check_p*11 +: 11] : last_s3_qh[check_p*11 +: 11]));
                end
            end
        end
    endgenerate

    // INVARIANTS
    always @* begin
        if (checked) begin
            // a reserved entry is always drained, so '~reserved[e]' adds nothing to open_claim
            assert ((reserved & ~drain) == {ENTRIES{1'b0}});

            // only a valid entry is reserved, so a reservation is never also a free choice
            assert ((reserved & ~valid) == {ENTRIES{1'b0}});

            // copies
            assert (held == held_rules);
            assert (decision_commit == apply_commit);
            assert (decision_take == apply_take);
            assert (decision_replace == apply_replace);
            assert (decision_claim == apply_claim);
            assert (decision_reserve == apply_reserve);
            assert (decision_qh == apply_qh);
            assert (decision_entry == apply_entry);

            // takes and retargets are commits
            assert ((apply_take & ~apply_commit) == 4'd0);
            assert ((apply_replace & ~apply_commit) == 4'd0);

            // one-hot choices and selects
            assert ((victim_choice & (victim_choice - 1'b1)) == {ENTRIES{1'b0}});
            assert ((apply_reserve & (apply_reserve - 1'b1)) == 4'd0);
        end
    end

    generate
        // one valid entry per handle
        for (check_e = 0; check_e < ENTRIES; check_e = check_e + 1) begin : unique_e
            for (check_f = check_e + 1; check_f < ENTRIES; check_f = check_f + 1) begin : unique_f
                always @* begin
                    if (checked) begin
                        assert (!(valid[check_e] && valid[check_f] && entry_qh[check_e*11 +: 11] == entry_qh[check_f*11 +: 11]));
                    end
                end
            end
        end

        // free choices are one-hot and apart, and takes of one cycle are of different entries and handles
        for (check_p = 0; check_p < PORTS; check_p = check_p + 1) begin : choice_checks
            wire [ENTRIES-1:0] choice_of = free_choice[check_p*ENTRIES +: ENTRIES];

            always @* begin
                if (checked) begin
                    assert ((choice_of & (choice_of - 1'b1)) == {ENTRIES{1'b0}});
                end
            end

            for (check_f = check_p + 1; check_f < PORTS; check_f = check_f + 1) begin : pair
                always @* begin
                    if (checked) begin
                        assert ((choice_of & free_choice[check_f*ENTRIES +: ENTRIES]) == {ENTRIES{1'b0}});
                        assert (!(apply_take[check_p] && apply_take[check_f] &&
                                  (decision_entry[check_p*ENTRIES +: ENTRIES] & decision_entry[check_f*ENTRIES +: ENTRIES]) != {ENTRIES{1'b0}}));
                        assert (!(apply_take[check_p] && apply_take[check_f] &&
                                  apply_qh[check_p*11 +: 11] == apply_qh[check_f*11 +: 11]));
                    end
                end
            end
        end

        for (check_p = 0; check_p < PORTS; check_p = check_p + 1) begin : port_checks
            wire [ENTRIES-1:0] entry_of = decision_entry[check_p*ENTRIES +: ENTRIES];
            wire [ENTRIES-1:0] owned_by = owned[check_p*ENTRIES +: ENTRIES];

            always @* begin
                if (checked) begin
                    // the entry of a decision is not reset, and matters only for a commit, claim or reservation
                    assert (!(apply_commit[check_p] || apply_claim[check_p] || apply_reserve[check_p])
                            || (entry_of & (entry_of - 1'b1)) == {ENTRIES{1'b0}});
                    assert ((owned_by & (owned_by - 1'b1)) == {ENTRIES{1'b0}});
                    assert (!(apply_reserve[check_p] && owned_by != {ENTRIES{1'b0}}));
                end
            end

            for (check_e = 0; check_e < ENTRIES; check_e = check_e + 1) begin : entry_checks
                always @* begin
                    if (checked) begin
                        // the held vector is the entry that holds the stage-3 handle
                        assert (held[check_p*ENTRIES + check_e] == (valid[check_e] && entry_qh[check_e*11 +: 11] == s3_qh[check_p*11 +: 11]));

                        // a take is for a handle that no valid entry holds
                        assert (!(apply_take[check_p] && valid[check_e] && entry_qh[check_e*11 +: 11] == apply_qh[check_p*11 +: 11]));

                        // a retarget, claim or reservation being applied is on an entry that is not reserved
                        assert (!(apply_replace[check_p] && entry_of[check_e] && reserved[check_e]));
                        assert (!(apply_claim[check_p] && entry_of[check_e] && reserved[check_e]));
                        assert (!(apply_reserve[check_p] && entry_of[check_e] && reserved[check_e]));
                    end
                end
            end
        end
    endgenerate
