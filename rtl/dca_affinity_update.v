// Serialized read-modify-write of one queue's affinity word into all four replicas.
module dca_affinity_update (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // HIT QUEUE
    input  wire         hit_ready,
    input  wire [10:0]  hit_handle,
    input  wire [6:0]   hit_core,
    output wire         hit_take,

    // LEARN_CTRL
    input  wire         learn_enable,
    input  wire [3:0]   threshold,

    // AFFINITY REPLICAS
    input  wire [15:0]  bank_busy,    // port p bank b at p*4+b, for the coming edge
    output wire [3:0]   aff_rd,
    output wire [3:0]   aff_wr,
    output wire [1:0]   aff_bank,
    output wire [7:0]   aff_row,
    output wire [63:0]  aff_wdata,
    input  wire [255:0] aff_rdata,

    // EVENTS
    output wire         learn_wait,
    output wire         retrain
);

    reg        reading;
    reg        fetching;
    reg        capturing;
    reg        computing;
    reg  [3:0] write_pending;
    reg [10:0] handle;
    reg  [6:0] core;
    reg  [3:0] read_port;
    reg [31:0] word_low;
    reg [31:0] word_high;

    // CURRENT HIT
    wire idle = ~reading & ~fetching & ~capturing & ~computing & ~(|write_pending);
    wire hit_clock;

    assign hit_take = hit_ready & idle;

    dca_clock_gate u_hit_gate (
        .clk     (clk),
        .en      (hit_take),
        .test_en (scan_en),
        .gclk    (hit_clock)
    );

    always @(posedge hit_clock) begin
        handle <= hit_handle;
        core <= hit_core;
    end

    assign aff_bank = handle[1:0];
    assign aff_row = handle[9:2];

    // BANK STATE
    wire [3:0] port_busy;
    wire [3:0] port_free;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : port
            assign port_busy[p] = bank_busy[p*4 + handle[1:0]];
        end
    endgenerate

    assign port_free = ~port_busy;

    // REPLICA ACCESS
    wire [3:0] first_free = port_free & {~(|port_free[2:0]), ~(|port_free[1:0]), ~port_free[0], 1'b1};

    assign aff_rd = {4{reading}} & first_free;
    assign aff_wr = write_pending & port_free;
    assign learn_wait = (reading & ~(|port_free)) | (|(write_pending & port_busy));

    // The replica read is held until its word, registered beside the banks, is captured.
    always @(posedge clk) begin
        if (reading) begin
            read_port <= aff_rd;
        end
    end

    // UPDATE RULE
    wire  [6:0] current = handle[10] ? word_high[6:0] : word_low[6:0];
    wire  [6:0] candidate = handle[10] ? word_high[14:8] : word_low[14:8];
    wire  [3:0] confidence = handle[10] ? word_high[19:16] : word_low[19:16];
    wire        enabled = handle[10] ? word_high[31] : word_low[31];
    wire        is_current = core == current;
    wire        is_candidate = core == candidate;
    wire  [4:0] raised = {1'b0, confidence} + 5'd1;
    wire        candidate_ready = raised >= {1'b0, threshold};
    wire        newcomer_ready = threshold <= 4'd1;
    wire        promote = ~enabled | (~is_current & (is_candidate ? candidate_ready : newcomer_ready));
    wire  [6:0] new_current = promote ? core : current;
    wire  [6:0] new_candidate = enabled ? (is_current ? candidate : core) : 7'd0;
    wire  [3:0] new_confidence = (promote | is_current) ? 4'd0 : (is_candidate ? raised[3:0] : 4'd1);
    wire [31:0] new_entry = {1'b1, 11'd0, new_confidence, 1'b0, new_candidate, 1'b0, new_current};

    // Only a repeat read by the current core with no confidence leaves the entry as it
    // was. With the confidence promoted at the threshold it never passes 14.
    wire        changed = learn_enable & ~(enabled & is_current & (confidence == 4'd0));

    assign retrain = computing & changed;

    // WORD REGISTER
    wire [63:0] read_word = ({64{read_port[0]}} & aff_rdata[63:0])
                          | ({64{read_port[1]}} & aff_rdata[127:64])
                          | ({64{read_port[2]}} & aff_rdata[191:128])
                          | ({64{read_port[3]}} & aff_rdata[255:192]);

    wire low_clock;
    wire high_clock;

    dca_clock_gate u_low_gate (
        .clk     (clk),
        .en      (capturing | (computing & ~handle[10])),
        .test_en (scan_en),
        .gclk    (low_clock)
    );

    dca_clock_gate u_high_gate (
        .clk     (clk),
        .en      (capturing | (computing & handle[10])),
        .test_en (scan_en),
        .gclk    (high_clock)
    );

    always @(posedge low_clock) begin
        if (capturing) begin
            word_low <= read_word[31:0];
        end else begin
            word_low <= new_entry;
        end
    end

    always @(posedge high_clock) begin
        if (capturing) begin
            word_high <= read_word[63:32];
        end else begin
            word_high <= new_entry;
        end
    end

    assign aff_wdata = {word_high, word_low};

    // SEQUENCE
    always @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            fetching <= 1'b0;
            capturing <= 1'b0;
            computing <= 1'b0;
            write_pending <= 4'd0;
        end else begin
            reading <= hit_take | (reading & ~(|port_free));
            fetching <= reading & (|port_free);
            capturing <= fetching;
            computing <= capturing;
            write_pending <= (computing & changed) ? 4'b1111 : (write_pending & port_busy);
        end
    end

endmodule
