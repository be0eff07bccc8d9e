// Register ring node on rr_clk: forwards packets and carries its own requests to the fabric clock.
module dca_ring_node (
    input  wire        rr_clk,
    input  wire        rr_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    // RING PINS
    input  wire        rr_in_valid,
    input  wire [1:0]  rr_in_op,
    input  wire [3:0]  rr_in_hop,
    input  wire [15:0] rr_in_addr,
    input  wire [63:0] rr_in_data,
    output reg         rr_out_valid,
    output reg  [1:0]  rr_out_op,
    output reg  [3:0]  rr_out_hop,
    output reg  [15:0] rr_out_addr,
    output reg  [63:0] rr_out_data,

    // HANDSHAKE TO THE FABRIC CLOCK
    output reg         ring_running,   // rr_rst_n registered, for the fabric side
    input  wire        fabric_reset,   // clk domain
    output reg         request,
    output reg  [15:0] request_addr,
    output reg  [63:0] request_data,
    output reg         request_write,
    input  wire        acknowledge,    // clk domain
    input  wire        reply_error,    // clk domain, held while acknowledge is up
    input  wire [63:0] reply_data      // clk domain, held until the next request
);

    localparam [1:0] OP_WRITE = 2'd1;

    // RESET COPY
    // The fabric side takes the ring reset from this register, not from the pin, so the
    // crossing starts at a flip-flop and the pin's 2.0 ns budget stays on rr_clk paths.
    always @(posedge rr_clk) begin
        ring_running <= rr_rst_n;
    end

    // INPUT REGISTER
    reg        in_valid;
    reg [1:0]  in_op;
    reg [3:0]  in_hop;
    reg [15:0] in_addr;
    reg [63:0] in_data;

    always @(posedge rr_clk) begin
        if (!rr_rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= rr_in_valid;
        end
    end

    always @(posedge rr_clk) begin
        in_op <= rr_in_op;
        in_hop <= rr_in_hop;
        in_addr <= rr_in_addr;
        in_data <= rr_in_data;
    end

    // SYNCHRONIZERS
    wire fabric_in_reset;
    wire acknowledge_seen;

    dca_sync u_fabric_reset_sync (
        .clk       (rr_clk),
        .test_mode (test_mode),
        .d         (fabric_reset),
        .q         (fabric_in_reset)
    );

    dca_sync u_acknowledge_sync (
        .clk       (rr_clk),
        .test_mode (test_mode),
        .d         (acknowledge),
        .q         (acknowledge_seen)
    );

    // PACKET CLASS
    reg  issue_pending;
    reg  reply_pending;
    wire is_request = ~in_op[1];
    wire for_here = in_valid & is_request & (in_hop == 4'd0);
    wire passing = in_valid & ~for_here;
    wire node_idle = ~issue_pending & ~request & ~reply_pending;
    wire consume = for_here & node_idle;
    wire answered = request & acknowledge_seen;

    // REQUEST HOLD
    // The address and data stay put from here until the reply has left, so the
    // fabric side can take them as held data behind the synchronized request.
    wire request_clock;

    dca_clock_gate u_request_gate (
        .clk     (rr_clk),
        .en      (consume),
        .test_en (scan_en),
        .gclk    (request_clock)
    );

    always @(posedge request_clock) begin
        request_addr <= in_addr;
        request_data <= in_data;
        request_write <= in_op == OP_WRITE;
    end

    // HANDSHAKE
    // A new request is raised only once the previous acknowledge has been seen low,
    // so each request gets its own four phases even after a ring reset.
    always @(posedge rr_clk) begin
        if (!rr_rst_n) begin
            issue_pending <= 1'b0;
            request <= 1'b0;
            reply_pending <= 1'b0;
        end else begin
            issue_pending <= (consume & ~fabric_in_reset) | (issue_pending & acknowledge_seen);
            request <= (issue_pending & ~acknowledge_seen) | (request & ~acknowledge_seen);
            reply_pending <= (consume & fabric_in_reset) | answered | (reply_pending & passing);
        end
    end

    // REPLY KIND
    reg reply_is_error;
    reg reply_has_read_data;

    always @(posedge rr_clk) begin
        if (consume) begin
            reply_is_error <= 1'b1;
            reply_has_read_data <= 1'b0;
        end else if (answered) begin
            reply_is_error <= reply_error;
            reply_has_read_data <= ~reply_error & ~request_write;
        end
    end

    // OUTPUT REGISTER
    wire [3:0] hop_less_one = in_hop - 4'd1;

    always @(posedge rr_clk) begin
        if (!rr_rst_n) begin
            rr_out_valid <= 1'b0;
        end else begin
            rr_out_valid <= passing | reply_pending;
        end
    end

    always @(posedge rr_clk) begin
        if (passing) begin
            rr_out_op <= in_op;
            rr_out_hop <= is_request ? hop_less_one : in_hop;
            rr_out_addr <= in_addr;
            rr_out_data <= in_data;
        end else begin
            rr_out_op <= {1'b1, reply_is_error};
            rr_out_hop <= 4'd0;
            rr_out_addr <= request_addr;
            rr_out_data <= reply_has_read_data ? reply_data : request_data;
        end
    end

endmodule
