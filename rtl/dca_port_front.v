// Root-port front end: payload buffer, affinity lookup, decision stage and launch register.
module dca_port_front (
    input  wire         clk,
    input  wire         rst,
    input  wire         early_rst,
    input  wire         scan_en,
    input  wire         sweep_done,

    // ROOT PORT PINS
    input  wire         rp_valid,
    input  wire [45:0]  rp_addr,
    input  wire [511:0] rp_data,
    input  wire [63:0]  rp_be,
    input  wire [10:0]  rp_qh,
    output reg          rp_ready,

    // AFFINITY TABLE
    output wire         lookup_read,
    output wire [1:0]   lookup_bank,
    output wire [7:0]   lookup_row,
    output wire [1:0]   word_bank,
    input  wire [63:0]  lookup_word,
    input  wire         learn_write,
    input  wire [1:0]   learn_bank,
    input  wire [7:0]   learn_row,
    input  wire [63:0]  learn_wdata,

    // SLICE MAP
    output wire [6:0]   map_core,
    input  wire [7:0]   map_entry,      // {push, slice}

    // TRACKER AND STOP
    output wire         stage3_load,
    output wire [10:0]  load_qh,
    output reg          stage3_valid,
    output reg  [10:0]  stage3_qh,
    output reg  [8:0]   stage3_target,  // {home, push, slice}
    input  wire         commit,
    input  wire [6:0]   tag,
    input  wire         launch,         // commit registered at the last edge

    // LAUNCH REGISTER
    output reg  [45:0]  launch_addr,
    output reg  [511:0] launch_data,
    output reg  [63:0]  launch_be,
    output reg  [6:0]   launch_slice,
    output reg          launch_push,
    output reg  [6:0]   launch_tag
);

    localparam PAYLOAD = 622;  // addr, be, data
    localparam SLOTS = 7;      // decision queue places

    // Pointers carry a wrap bit above the 3-bit entry index.
    reg  [3:0]           write_ptr;
    reg  [3:0]           launch_ptr;
    reg                  ready;           // internal copy of rp_ready
    wire [8*PAYLOAD-1:0] entry_payload;

    // PAYLOAD BUFFER
    // An entry is loaded whenever the pointer selects it and ready is high.
    // rp_valid only moves the pointer, which keeps the input budget off the gate enables.
    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire               entry_clk;
            reg  [PAYLOAD-1:0] payload;

            dca_clock_gate u_gate (
                .clk     (clk),
                .en      (ready & (write_ptr[2:0] == e)),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                payload <= {rp_addr, rp_be, rp_data};
            end

            assign entry_payload[e*PAYLOAD +: PAYLOAD] = payload;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= 4'd0;
        end else if (rp_valid & ready) begin
            write_ptr <= write_ptr + 4'd1;
        end
    end

    // READY
    // Counts the possible accept at this edge as taken, so rp_valid never reaches ready.
    // Ready is kept twice: the pin copy drives only the pin, for the output budget,
    // and the other copy feeds the gates and pointers.
    wire [3:0] occupancy = write_ptr - launch_ptr;
    wire [3:0] worst_occupancy = occupancy + {3'd0, ready} - {3'd0, launch};
    wire       ready_next = sweep_done & (worst_occupancy < 4'd8);

    // Held low through the logic reset too: after a one-cycle fabric reset, sweep_done is
    // cleared only at the logic reset's edge, and ready would rise for one cycle before it.
    always @(posedge clk) begin
        if (early_rst | rst) begin
            rp_ready <= 1'b0;
            ready <= 1'b0;
        end else begin
            rp_ready <= ready_next;
            ready <= ready_next;
        end
    end

    // STAGE 0: HANDLE PIN REGISTER
    reg        stage0_valid;
    reg [10:0] stage0_qh;

    always @(posedge clk) begin
        if (rst) begin
            stage0_valid <= 1'b0;
        end else begin
            stage0_valid <= rp_valid & ready;
        end
    end

    always @(posedge clk) begin
        stage0_qh <= rp_qh;
    end

    // LOOKUP
    // Every write samples its bank at the edge after its accept, so its target
    // is the entry as it stood then, stall or not.
    reg        last_valid;
    reg [10:0] last_qh;
    wire       reuse = last_valid & (stage0_qh == last_qh);

    assign lookup_read = stage0_valid & ~reuse;
    assign lookup_bank = stage0_qh[1:0];
    assign lookup_row = stage0_qh[9:2];

    always @(posedge clk) begin
        if (rst) begin
            last_valid <= 1'b0;
        end else if (stage0_valid) begin
            last_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (stage0_valid) begin
            last_qh <= stage0_qh;
        end
    end

    // STAGE 1: BANK READ
    reg        stage1_valid;
    reg [10:0] stage1_qh;
    reg        stage1_reuse;

    always @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= stage0_valid;
        end
    end

    always @(posedge clk) begin
        stage1_qh <= stage0_qh;
        stage1_reuse <= reuse;
    end

    assign word_bank = stage1_qh[1:0];

    // HELD REUSE ENTRY
    // A learner write to the held row is taken one edge after the bank takes
    // it, which keeps the learner's bank choice off this register's inputs. A
    // reuse at the edge of the write therefore gets the old entry, as a read
    // of the bank at that edge would. A new read at the last edge replaces the
    // held entry, since the held handle has then changed.
    reg  [7:0]  held_entry;      // {enable, current}
    reg         learn_hit;
    reg  [7:0]  learn_entry;
    wire [31:0] read_half = stage1_qh[10] ? lookup_word[63:32] : lookup_word[31:0];
    wire [7:0]  read_entry = {read_half[31], read_half[6:0]};
    wire [31:0] learn_half = last_qh[10] ? learn_wdata[63:32] : learn_wdata[31:0];

    always @(posedge clk) begin
        learn_hit <= learn_write & (learn_bank == last_qh[1:0]) & (learn_row == last_qh[9:2]);
        learn_entry <= {learn_half[31], learn_half[6:0]};
    end

    always @(posedge clk) begin
        if (stage1_valid & ~stage1_reuse) begin
            held_entry <= read_entry;
        end else if (learn_hit) begin
            held_entry <= learn_entry;
        end
    end

    // STAGE 2: ENTRY REGISTER
    reg        stage2_valid;
    reg [10:0] stage2_qh;
    reg [7:0]  stage2_entry;

    always @(posedge clk) begin
        if (rst) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always @(posedge clk) begin
        stage2_qh <= stage1_qh;
        stage2_entry <= stage1_reuse ? held_entry : read_entry;
    end

    // TARGET
    wire [6:0] home_slice = stage2_qh[6:0] ^ {3'b000, stage2_qh[10:7]};
    wire [8:0] stage2_target = stage2_entry[7] ? {1'b0, map_entry} : {2'b10, home_slice};

    assign map_core = stage2_entry[6:0];

    // DECISION QUEUE
    // Writes that reach the decision while it is held wait here in order with
    // their targets. Seven places hold every write that the buffer can have
    // behind the one at the decision.
    reg  [19:0] queue_slot [0:SLOTS-1];   // {qh, target}
    reg  [2:0]  queue_count;
    reg  [2:0]  queue_head;
    reg  [2:0]  queue_tail;
    reg  [19:0] queue_front;
    wire        queue_ready = queue_count != 3'd0;
    wire        head_free = ~stage3_valid | commit;
    wire        push = stage2_valid & (queue_ready | ~head_free);
    wire        pop = stage3_load & queue_ready;
    wire [2:0]  head_next = (queue_head == SLOTS - 1) ? 3'd0 : queue_head + 3'd1;
    wire [2:0]  tail_next = (queue_tail == SLOTS - 1) ? 3'd0 : queue_tail + 3'd1;
    wire [8:0]  next_target = queue_ready ? queue_front[8:0] : stage2_target;
    integer     i;

    always @(*) begin
        queue_front = 20'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            queue_front = queue_front | (queue_slot[i] & {20{queue_head == i[2:0]}});
        end
    end

    assign load_qh = queue_ready ? queue_front[19:9] : stage2_qh;
    assign stage3_load = (queue_ready | stage2_valid) & head_free;

    // The commit arrives late in the cycle, so it only selects between the two counts.
    wire [2:0]  count_freed = queue_count + {2'd0, stage2_valid & queue_ready} - {2'd0, queue_ready};
    wire [2:0]  count_held = queue_count + {2'd0, stage2_valid};

    always @(posedge clk) begin
        if (rst) begin
            queue_count <= 3'd0;
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
        end else begin
            queue_count <= head_free ? count_freed : count_held;
            if (pop) begin
                queue_head <= head_next;
            end
            if (push) begin
                queue_tail <= tail_next;
            end
        end
    end

    // The tail slot is always free while stage 2 holds a write, so the slot is
    // written whether or not the write stays, and the commit only moves the tail.
    always @(posedge clk) begin
        if (stage2_valid) begin
            queue_slot[queue_tail] <= {stage2_qh, stage2_target};
        end
    end

    // STAGE 3: DECISION
    always @(posedge clk) begin
        if (rst) begin
            stage3_valid <= 1'b0;
        end else if (head_free) begin
            stage3_valid <= queue_ready | stage2_valid;
        end
    end

    always @(posedge clk) begin
        if (stage3_load) begin
            stage3_qh <= load_qh;
            stage3_target <= next_target;
        end
    end

    // Loaded every cycle and used at the next edge only after a commit.
    reg [6:0] decision_slice;
    reg       decision_push;
    reg [6:0] decision_tag;

    always @(posedge clk) begin
        decision_slice <= stage3_target[6:0];
        decision_push <= stage3_target[7];
        decision_tag <= tag;
    end

    // LAUNCH
    reg [PAYLOAD-1:0] launch_payload;
    wire              launch_clk;
    integer           j;

    always @(*) begin
        launch_payload = {PAYLOAD{1'b0}};
        for (j = 0; j < 8; j = j + 1) begin
            launch_payload = launch_payload | (entry_payload[j*PAYLOAD +: PAYLOAD] & {PAYLOAD{launch_ptr[2:0] == j[2:0]}});
        end
    end

    dca_clock_gate u_launch_gate (
        .clk     (clk),
        .en      (launch),
        .test_en (scan_en),
        .gclk    (launch_clk)
    );

    always @(posedge launch_clk) begin
        launch_addr <= launch_payload[621:576];
        launch_be <= launch_payload[575:512];
        launch_data <= launch_payload[511:0];
        launch_slice <= decision_slice;
        launch_push <= decision_push;
        launch_tag <= decision_tag;
    end

    // The entry is free once its payload is in the launch register.
    always @(posedge clk) begin
        if (rst) begin
            launch_ptr <= 4'd0;
        end else if (launch) begin
            launch_ptr <= launch_ptr + 4'd1;
        end
    end

endmodule
