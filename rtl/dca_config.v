// Fabric-clock registers and the fabric side of the register ring handshake.
module dca_config (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_mode,
    input  wire        scan_en,

    // HANDSHAKE FROM THE RING NODE
    input  wire        rr_rst_n,
    input  wire        request,         // rr_clk domain
    input  wire [15:0] request_addr,    // rr_clk domain, held while request is up
    input  wire [8:0]  request_data,    // rr_clk domain, held while request is up
    input  wire        request_write,   // rr_clk domain, held while request is up
    output reg         acknowledge,
    output reg         reply_error,
    output reg  [63:0] reply_data,

    // SLICE MAP LOOKUPS
    input  wire [27:0] map_core,
    output wire [31:0] map_entry,

    // LEARNER
    output reg  [3:0]  threshold,
    output reg         learn_enable,
    output wire        table_request,
    input  wire        table_grant,
    input  wire [63:0] table_rdata,
    input  wire        sweep_done,

    // EVENTS
    input  wire [1:0]  snoop_drops,
    input  wire [1:0]  hit_drops,
    input  wire        learn_wait,
    input  wire [2:0]  stray_acks,
    input  wire        retrain,
    input  wire [1:0]  ring_hits
);

    // SYNCHRONIZERS
    wire request_seen;
    wire ring_running;

    dca_sync u_request_sync (
        .clk       (clk),
        .test_mode (test_mode),
        .d         (request),
        .q         (request_seen)
    );

    dca_sync u_ring_reset_sync (
        .clk       (clk),
        .test_mode (test_mode),
        .d         (rr_rst_n),
        .q         (ring_running)
    );

    // ADDRESS DECODE
    wire map_hit = request_addr[15:7] == 9'h000;
    wire control_hit = request_addr == 16'h0100;
    wire counter_hit = (request_addr[15:3] == 13'h0040) & (request_addr[2:1] != 2'b11);
    wire status_hit = request_addr == 16'h0300;
    wire table_hit = request_addr[15:11] == 5'b00010;
    wire mapped = map_hit | control_hit | counter_hit | status_hit | table_hit;

    // HANDSHAKE
    // The fabric side keeps running through a fabric reset and answers with an
    // error, so a request caught by the reset still completes all four phases.
    // A ring-table read word is registered by its cluster, so the reply takes it
    // one edge after the bank read (table_fetch), and the register one edge later.
    reg  table_wait;
    reg  table_fetch;
    reg  table_read;
    wire start = request_seen & ~acknowledge & ~table_wait & ~table_fetch & ~table_read;
    wire start_table = start & table_hit;
    wire register_access = start & ~table_hit;
    wire table_done = (table_wait & rst) | (table_grant & request_write);
    wire finish = register_access | table_done | table_read;

    assign table_request = table_wait & ~rst;

    always @(posedge clk) begin
        if (!ring_running) begin
            acknowledge <= 1'b0;
            table_wait <= 1'b0;
            table_fetch <= 1'b0;
            table_read <= 1'b0;
        end else begin
            acknowledge <= finish | (acknowledge & request_seen);
            table_wait <= start_table | (table_wait & ~rst & ~table_grant);
            table_fetch <= table_grant & ~request_write;
            table_read <= table_fetch;
        end
    end

    always @(posedge clk) begin
        if (finish) begin
            reply_error <= rst | ~mapped;
        end
    end

    // REGISTER WRITES
    wire write_strobe = register_access & request_write;
    wire map_write = write_strobe & map_hit;
    wire control_write = write_strobe & control_hit;
    wire counter_write = write_strobe & counter_hit;

    always @(posedge clk) begin
        if (rst) begin
            threshold <= 4'd3;
            learn_enable <= 1'b1;
        end else if (control_write) begin
            threshold <= request_data[3:0];
            learn_enable <= request_data[8];
        end
    end

    // SLICE MAP
    wire [7:0] map_value;

    dca_slice_map u_slice_map (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .write       (map_write),
        .write_core  (request_addr[6:0]),
        .write_value (request_data[7:0]),
        .read_core   (request_addr[6:0]),
        .read_value  (map_value),
        .map_core    (map_core),
        .map_entry   (map_entry)
    );

    // EVENT REGISTERS
    // Events are registered first, to keep the counters' adders off the
    // learner's and the tracker's paths.
    reg [1:0] snoop_drop_event;
    reg [1:0] hit_drop_event;
    reg       learn_wait_event;
    reg [2:0] stray_ack_event;
    reg       retrain_event;
    reg [1:0] ring_hit_event;

    always @(posedge clk) begin
        if (rst) begin
            snoop_drop_event <= 2'd0;
            hit_drop_event <= 2'd0;
            learn_wait_event <= 1'b0;
            stray_ack_event <= 3'd0;
            retrain_event <= 1'b0;
            ring_hit_event <= 2'd0;
        end else begin
            snoop_drop_event <= snoop_drops;
            hit_drop_event <= hit_drops;
            learn_wait_event <= learn_wait;
            stray_ack_event <= stray_acks;
            retrain_event <= retrain;
            ring_hit_event <= ring_hits;
        end
    end

    // COUNTERS
    wire [5:0]  counter_clear;
    wire [31:0] snoop_drop_count;
    wire [31:0] hit_drop_count;
    wire [31:0] learn_wait_count;
    wire [31:0] stray_ack_count;
    wire [31:0] retrain_count;
    wire [31:0] ring_hit_count;

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : clear
            assign counter_clear[k] = counter_write & (request_addr[2:0] == k);
        end
    endgenerate

    dca_event_counter #(.STEP_WIDTH(2)) u_snoop_drops (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .clear   (counter_clear[0]),
        .step    (snoop_drop_event),
        .count   (snoop_drop_count)
    );

    dca_event_counter #(.STEP_WIDTH(2)) u_hit_drops (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .clear   (counter_clear[1]),
        .step    (hit_drop_event),
        .count   (hit_drop_count)
    );

    dca_event_counter #(.STEP_WIDTH(1)) u_learn_waits (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .clear   (counter_clear[2]),
        .step    (learn_wait_event),
        .count   (learn_wait_count)
    );

    dca_event_counter #(.STEP_WIDTH(3)) u_stray_acks (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .clear   (counter_clear[3]),
        .step    (stray_ack_event),
        .count   (stray_ack_count)
    );

    dca_event_counter #(.STEP_WIDTH(1)) u_retrains (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .clear   (counter_clear[4]),
        .step    (retrain_event),
        .count   (retrain_count)
    );

    dca_event_counter #(.STEP_WIDTH(2)) u_ring_hits (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .clear   (counter_clear[5]),
        .step    (ring_hit_event),
        .count   (ring_hit_count)
    );

    // READ DATA
    reg [31:0] counter_value;

    always @(*) begin
        case (request_addr[2:0])
            3'd0: counter_value = snoop_drop_count;
            3'd1: counter_value = hit_drop_count;
            3'd2: counter_value = learn_wait_count;
            3'd3: counter_value = stray_ack_count;
            3'd4: counter_value = retrain_count;
            default: counter_value = ring_hit_count;
        endcase
    end

    wire [63:0] register_value = ({64{map_hit}} & {56'd0, map_value})
                               | ({64{control_hit}} & {55'd0, learn_enable, 4'd0, threshold})
                               | ({64{counter_hit}} & {32'd0, counter_value})
                               | ({64{status_hit}} & {63'd0, sweep_done});

    wire reply_load = (register_access & ~request_write) | table_read;
    wire reply_clock;

    dca_clock_gate u_reply_gate (
        .clk     (clk),
        .en      (reply_load),
        .test_en (scan_en),
        .gclk    (reply_clock)
    );

    always @(posedge reply_clock) begin
        if (table_read) begin
            reply_data <= table_rdata;
        end else begin
            reply_data <= register_value;
        end
    end

endmodule
