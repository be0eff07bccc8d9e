// Learner: snoop lookup in the ring table, hit queue and affinity retraining.
module dca_learner (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // SNOOP PINS
    // The line-in-page bits, addr[5:0], take no part in the page.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         sn0_valid,
    input  wire [45:0]  sn0_addr,
    input  wire [6:0]   sn0_core,
    input  wire         sn1_valid,
    input  wire [45:0]  sn1_addr,
    input  wire [6:0]   sn1_core,
    /* verilator lint_on UNUSEDSIGNAL */

    // INIT SWEEP
    input  wire         sweep_active,
    input  wire [7:0]   sweep_row,
    input  wire         sweep_done,

    // LEARN_CTRL
    input  wire         learn_enable,
    input  wire [3:0]   threshold,

    // RING TABLE REGISTER ACCESS
    input  wire         table_request,
    input  wire         table_write,
    input  wire [10:0]  table_index,
    input  wire [63:0]  table_wdata,
    output wire         table_grant,
    output wire [63:0]  table_rdata,

    // AFFINITY REPLICAS
    input  wire [15:0]  bank_busy,
    output wire [3:0]   aff_rd,
    output wire [3:0]   aff_wr,
    output wire [1:0]   aff_bank,
    output wire [7:0]   aff_row,
    output wire [63:0]  aff_wdata,
    input  wire [255:0] aff_rdata,

    // EVENTS
    output wire [1:0]   snoop_drops,
    output wire [1:0]   hit_drops,
    output wire [1:0]   ring_hits,
    output wire         learn_wait,
    output wire         retrain
);

    // SNOOP PIN REGISTERS
    reg [39:0] pin_page0;
    reg [39:0] pin_page1;
    reg  [6:0] pin_core0;
    reg  [6:0] pin_core1;

    always @(posedge clk) begin
        pin_page0 <= sn0_addr[45:6];
        pin_page1 <= sn1_addr[45:6];
        pin_core0 <= sn0_core;
        pin_core1 <= sn1_core;
    end

    // RING-PAGE HASH
    wire [10:0] pin_hash0 = sn0_addr[16:6] ^ sn0_addr[27:17] ^ sn0_addr[38:28] ^ {4'd0, sn0_addr[45:39]};
    wire [10:0] pin_hash1 = sn1_addr[16:6] ^ sn1_addr[27:17] ^ sn1_addr[38:28] ^ {4'd0, sn1_addr[45:39]};

    // BANK ARBITRATION
    // Software goes first, then feed 0. Snoops and software wait for the sweep.
    // The ring-table banks stand in two clusters at the ends of the strip, banks 0 to 3 and
    // 4 to 7. Each cluster has its own snoop registers, taken ahead of the pins' register
    // edge and holding a snoop only when its bank is in that cluster, so that the two copies
    // differ and synthesis keeps both. Each copy's arbitration and bank selects then sit by
    // its cluster, and the long wire from the pins is on the input side, which has no logic.
    wire [2:0] table_bank = table_index[2:0];
    wire [1:0] side_drop0;
    wire [1:0] side_drop1;
    wire [511:0] bank_rdata;
    wire   [7:0] table_here;
    wire   [7:0] snoop0_here;
    wire   [7:0] snoop1_here;

    assign table_grant = table_request & sweep_done;

    // Exactly one side can drop each feed's snoop
    wire drop0 = |side_drop0;
    wire drop1 = |side_drop1;

    assign snoop_drops = {drop0 & drop1, drop0 ^ drop1};

    // RING TABLE BANKS
    // Unlisted bits of a ring-table entry are stored as zero, so they read back as zero
    wire [63:0] entry_wdata = {table_wdata[63], 12'd0, table_wdata[50:0]};
    wire  [1:0] side_hit0;
    wire  [1:0] side_hit1;
    wire [21:0] side_handle0;
    wire [21:0] side_handle1;
    wire [127:0] side_table_word;

    genvar side;
    genvar b;
    generate
        for (side = 0; side < 2; side = side + 1) begin : g_side
            wire       here0 = pin_hash0[2] == side;
            wire       here1 = pin_hash1[2] == side;
            reg  [1:0] valid;
            reg [10:0] hash0;
            reg [10:0] hash1;

            always @(posedge clk) begin
                if (rst) begin
                    valid <= 2'b00;
                end else begin
                    valid <= {sn1_valid & here1, sn0_valid & here0};
                end
            end

            always @(posedge clk) begin
                hash0 <= pin_hash0 & {11{here0}};
                hash1 <= pin_hash1 & {11{here1}};
            end

            // SWEEP REGISTERS
            // The sweep's count is registered by the cluster, so the wire from the counter
            // ends in a register. Snoops wait for this copy, which never overlaps a sweep write.
            reg        sweep_write;
            reg  [7:0] sweep_address;

            always @(posedge clk) begin
                sweep_write <= sweep_active;
                sweep_address <= sweep_row;
            end

            wire [63:0] fill_data = sweep_write ? 64'd0 : entry_wdata;

            // ARBITRATION
            wire look0 = valid[0] & ~sweep_write;
            wire look1 = valid[1] & ~sweep_write;
            wire drop0 = look0 & table_grant & (hash0[2:0] == table_bank);
            wire drop1 = look1 & ((look0 & (hash1[2:0] == hash0[2:0])) | (table_grant & (hash1[2:0] == table_bank)));
            wire go0 = look0 & ~drop0;
            wire go1 = look1 & ~drop1;

            assign side_drop0[side] = drop0;
            assign side_drop1[side] = drop1;

            for (b = 4 * side; b < 4 * side + 4; b = b + 1) begin : bank
                wire       enable = sweep_write | table_here[b] | snoop0_here[b] | snoop1_here[b];
                wire       write = sweep_write | (table_here[b] & table_write);
                wire [7:0] row = table_here[b] ? table_index[10:3] : (snoop0_here[b] ? hash0[10:3] : (snoop1_here[b] ? hash1[10:3] : sweep_address));

                assign table_here[b] = table_grant & (table_bank == b);
                assign snoop0_here[b] = go0 & (hash0[2:0] == b);
                assign snoop1_here[b] = go1 & (hash1[2:0] == b);

                dca_sram u_ram (
                    .clk   (clk),
                    .ce    (enable),
                    .we    (write),
                    .addr  (row),
                    .wdata (fill_data),
                    .rdata (bank_rdata[b*64 +: 64])
                );
            end

            // READ STAGE
            // Bank selects are registered one-hot, so that the read data meets only an
            // AND-OR ahead of the page compare. The snoop's page is copied to the cluster
            // alongside its bank read.
            reg  [3:0] read_select0;
            reg  [3:0] read_select1;
            reg [39:0] read_page0;
            reg [39:0] read_page1;

            always @(posedge clk) begin
                if (rst) begin
                    read_select0 <= 4'd0;
                    read_select1 <= 4'd0;
                end else begin
                    read_select0 <= snoop0_here[4*side +: 4];
                    read_select1 <= snoop1_here[4*side +: 4];
                end
            end

            always @(posedge clk) begin
                read_page0 <= pin_page0;
                read_page1 <= pin_page1;
            end

            // {valid, handle, page} of each feed's entry, zero where no bank was read
            reg [51:0] entry0;
            reg [51:0] entry1;
            integer    k;

            always @(*) begin
                entry0 = 52'd0;
                entry1 = 52'd0;
                for (k = 0; k < 4; k = k + 1) begin
                    entry0 = entry0 | ({52{read_select0[k]}} & {bank_rdata[(4*side+k)*64 + 63], bank_rdata[(4*side+k)*64 +: 51]});
                    entry1 = entry1 | ({52{read_select1[k]}} & {bank_rdata[(4*side+k)*64 + 63], bank_rdata[(4*side+k)*64 +: 51]});
                end
            end

            // CLUSTER HIT
            // The compare is registered by the cluster, so only the hit and its
            // handle cross the strip to the learner.
            reg  [1:0] hit;
            reg [10:0] handle0;
            reg [10:0] handle1;
            wire       match0 = entry0[51] & (entry0[39:0] == read_page0);
            wire       match1 = entry1[51] & (entry1[39:0] == read_page1);

            always @(posedge clk) begin
                if (rst) begin
                    hit <= 2'b00;
                end else begin
                    hit <= {match1, match0};
                end
            end

            always @(posedge clk) begin
                handle0 <= entry0[50:40];
                handle1 <= entry1[50:40];
            end

            // SOFTWARE READ
            // The word is registered here too, so every sink of the banks' read data lies
            // beside them.
            reg  [3:0] table_select;
            reg [63:0] table_word;
            reg [63:0] table_read_word;
            wire       table_clock;
            integer    m;

            always @(posedge clk) begin
                table_select <= table_here[4*side +: 4];
            end

            always @(*) begin
                table_read_word = 64'd0;
                for (m = 0; m < 4; m = m + 1) begin
                    table_read_word = table_read_word | ({64{table_select[m]}} & bank_rdata[(4*side+m)*64 +: 64]);
                end
            end

            dca_clock_gate u_table_gate (
                .clk     (clk),
                .en      (|table_select),
                .test_en (scan_en),
                .gclk    (table_clock)
            );

            always @(posedge table_clock) begin
                table_word <= table_read_word;
            end

            assign side_table_word[side*64 +: 64] = table_word;
            assign side_hit0[side] = hit[0];
            assign side_hit1[side] = hit[1];
            assign side_handle0[side*11 +: 11] = handle0;
            assign side_handle1[side*11 +: 11] = handle1;
        end
    endgenerate

    // SOFTWARE READ
    // The request's address is held until the reply has left, so its bank bit picks the cluster.
    assign table_rdata = table_index[2] ? side_table_word[127:64] : side_table_word[63:0];

    // CORE STAGES
    reg [6:0] read_core0;
    reg [6:0] read_core1;
    reg [6:0] match_core0;
    reg [6:0] match_core1;

    always @(posedge clk) begin
        read_core0 <= pin_core0;
        read_core1 <= pin_core1;
        match_core0 <= read_core0;
        match_core1 <= read_core1;
    end

    // HIT STAGE
    // Each snoop reads one bank, so at most one cluster hits for each feed.
    reg  [1:0] hit_valid;
    reg [10:0] hit_handle0;
    reg [10:0] hit_handle1;
    reg  [6:0] hit_core0;
    reg  [6:0] hit_core1;

    always @(posedge clk) begin
        if (rst) begin
            hit_valid <= 2'b00;
        end else begin
            hit_valid <= {|side_hit1, |side_hit0};
        end
    end

    always @(posedge clk) begin
        hit_handle0 <= side_hit0[1] ? side_handle0[21:11] : side_handle0[10:0];
        hit_handle1 <= side_hit1[1] ? side_handle1[21:11] : side_handle1[10:0];
        hit_core0 <= match_core0;
        hit_core1 <= match_core1;
    end

    assign ring_hits = {hit_valid[0] & hit_valid[1], hit_valid[0] ^ hit_valid[1]};

    // HIT QUEUE
    // With the learner disabled hits are still counted, but none is queued.
    wire        hit_ready;
    wire        hit_take;
    wire [17:0] hit_head;

    dca_hit_queue u_hit_queue (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .push        (hit_valid & {2{learn_enable}}),
        .push_entry0 ({hit_handle0, hit_core0}),
        .push_entry1 ({hit_handle1, hit_core1}),
        .pop         (hit_take),
        .ready       (hit_ready),
        .head        (hit_head),
        .drops       (hit_drops)
    );

    // RETRAINING
    dca_affinity_update u_update (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .hit_ready    (hit_ready),
        .hit_handle   (hit_head[17:7]),
        .hit_core     (hit_head[6:0]),
        .hit_take     (hit_take),
        .learn_enable (learn_enable),
        .threshold    (threshold),
        .bank_busy    (bank_busy),
        .aff_rd       (aff_rd),
        .aff_wr       (aff_wr),
        .aff_bank     (aff_bank),
        .aff_row      (aff_row),
        .aff_wdata    (aff_wdata),
        .aff_rdata    (aff_rdata),
        .learn_wait   (learn_wait),
        .retrain      (retrain)
    );

endmodule
