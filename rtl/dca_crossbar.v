// Stop arbitration and credits, and the four stop output registers.
module dca_crossbar (
    input  wire          clk,
    input  wire          rst,
    input  wire          early_rst,
    input  wire          scan_en,

    // DECISION
    input  wire [3:0]    stage3_load,
    input  wire [7:0]    stage3_stop,
    input  wire [3:0]    allow,
    output wire [3:0]    commit,
    output wire [3:0]    launch,      // commit registered at the last edge

    // LAUNCH REGISTERS
    input  wire [183:0]  launch_addr,
    input  wire [2047:0] launch_data,
    input  wire [255:0]  launch_be,
    input  wire [27:0]   launch_slice,
    input  wire [3:0]    launch_push,
    input  wire [27:0]   launch_tag,

    // MESH STOP PINS
    output wire [3:0]    ms_valid,
    output wire [183:0]  ms_addr,
    output wire [2047:0] ms_data,
    output wire [255:0]  ms_be,
    output wire [27:0]   ms_slice,
    output wire [3:0]    ms_push,
    output wire [27:0]   ms_tag,
    input  wire [3:0]    ms_credit,
    input  wire [3:0]    ms_ack_valid,
    input  wire [27:0]   ms_ack_tag,

    // ACKS TO THE TRACKER
    output reg  [3:0]    ack_valid,
    output reg  [27:0]   ack_tag
);

    localparam LAUNCH = 637;  // addr, be, data, slice, push, tag

    wire [15:0] stop_commit;  // stop m, port p at [m*4+p]
    wire [15:0] granted;      // the same, registered at the decision
    reg  [3:0]  requested;

    // STOP REQUESTS
    // A request is set at the edge at which a write loads and afterwards follows the tracker's
    // allow of the last cycle. Grants then come from registers alone, and the allow only turns a
    // grant into a commit.
    always @(posedge clk) begin
        if (rst) begin
            requested <= 4'd0;
        end else begin
            requested <= stage3_load | (allow & ~commit);
        end
    end

    // ACK PIN REGISTERS
    always @(posedge clk) begin
        if (rst) begin
            ack_valid <= 4'd0;
        end else begin
            ack_valid <= ms_ack_valid;
        end
    end

    always @(posedge clk) begin
        ack_tag <= ms_ack_tag;
    end

    // PER STOP
    genvar m;
    genvar p;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_stop
            wire [3:0]        request;
            reg  [3:0]        upper_mask;     // ports after the last commit before grant_q
            reg  [4:0]        credits;        // not yet less the commit in grant_q
            reg               credit_return;
            reg  [3:0]        grant_q;
            reg  [3:0]        select;
            reg               out_valid;
            reg  [LAUNCH-1:0] out_word;
            reg  [LAUNCH-1:0] next_word;
            wire              out_clk;
            integer           q;

            // Round-robin request and grant
            for (p = 0; p < 4; p = p + 1) begin : g_request
                assign request[p] = requested[p] & (stage3_stop[p*2 +: 2] == m);
            end

            // The mask and the credits take the last commit from grant_q, so the commit of
            // this cycle only reaches grant_q.
            wire       granted_last = grant_q != 4'd0;
            wire [3:0] mask = granted_last ? ~(grant_q | (grant_q - 4'd1)) : upper_mask;
            wire       credit_left = (credits != 5'd0) & ~((credits == 5'd1) & granted_last);

            wire [3:0] upper = request & mask;
            wire [3:0] pool = (upper != 4'd0) ? upper : request;
            wire [3:0] first = pool & (~pool + 4'd1);
            wire [3:0] winner = credit_left ? first : 4'd0;
            wire [3:0] taken = winner & allow;

            assign stop_commit[m*4 +: 4] = taken;
            assign granted[m*4 +: 4] = grant_q;

            // Reset leaves the mask empty, so the lowest port wins the first grant.
            always @(posedge clk) begin
                if (rst) begin
                    upper_mask <= 4'd0;
                end else begin
                    upper_mask <= mask;
                end
            end

            // Credits
            // A returned credit is counted one cycle after its pin register.
            always @(posedge clk) begin
                if (rst) begin
                    credit_return <= 1'b0;
                    credits <= 5'd16;
                end else begin
                    credit_return <= ms_credit[m];
                    credits <= credits + {4'd0, credit_return} - {4'd0, granted_last};
                end
            end

            // Commit and stop select
            always @(posedge clk) begin
                if (rst) begin
                    grant_q <= 4'd0;
                    select <= 4'd0;
                end else begin
                    grant_q <= taken;
                    select <= grant_q;
                end
            end

            // Output register
            always @(*) begin
                next_word = {LAUNCH{1'b0}};
                for (q = 0; q < 4; q = q + 1) begin
                    if (select[q]) begin
                        next_word = next_word | {launch_addr[q*46 +: 46], launch_be[q*64 +: 64], launch_data[q*512 +: 512],
                                                 launch_slice[q*7 +: 7], launch_push[q], launch_tag[q*7 +: 7]};
                    end
                end
            end

            dca_clock_gate u_out_gate (
                .clk     (clk),
                .en      (select != 4'd0),
                .test_en (scan_en),
                .gclk    (out_clk)
            );

            always @(posedge out_clk) begin
                out_word <= next_word;
            end

            // Held low through the logic reset too, while the stop requests are cleared.
            always @(posedge clk) begin
                if (early_rst | rst) begin
                    out_valid <= 1'b0;
                end else begin
                    out_valid <= select != 4'd0;
                end
            end

            assign ms_valid[m] = out_valid;
            assign ms_addr[m*46 +: 46] = out_word[636:591];
            assign ms_be[m*64 +: 64] = out_word[590:527];
            assign ms_data[m*512 +: 512] = out_word[526:15];
            assign ms_slice[m*7 +: 7] = out_word[14:8];
            assign ms_push[m] = out_word[7];
            assign ms_tag[m*7 +: 7] = out_word[6:0];
        end
    endgenerate

    // COMMITS BY PORT
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_port
            assign commit[p] = stop_commit[p] | stop_commit[4+p] | stop_commit[8+p] | stop_commit[12+p];
            assign launch[p] = granted[p] | granted[4+p] | granted[8+p] | granted[12+p];
        end
    endgenerate

endmodule
