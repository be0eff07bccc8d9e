// Four-entry queue of learner hits, taking up to two hits a cycle.
module dca_hit_queue (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [1:0]  push,
    input  wire [17:0] push_entry0,   // {handle, core}
    input  wire [17:0] push_entry1,
    input  wire        pop,
    output wire        ready,
    output wire [17:0] head,
    output wire [1:0]  drops
);

    reg [2:0] count;
    reg [1:0] write_slot;
    reg [1:0] read_slot;

    // ADMISSION
    // Room is judged on the count at the start of the cycle, so a pop in the
    // same cycle does not make room for a hit.
    wire       accept0 = push[0] & (count != 3'd4);
    wire       accept1 = push[1] & (push[0] ? (count < 3'd3) : (count != 3'd4));
    wire       drop0 = push[0] & ~accept0;
    wire       drop1 = push[1] & ~accept1;
    wire [1:0] written = {1'b0, accept0} + {1'b0, accept1};
    wire [2:0] count_up = count + {1'b0, written};

    assign drops = {drop0 & drop1, drop0 ^ drop1};
    assign ready = count != 3'd0;

    always @(posedge clk) begin
        if (rst) begin
            count <= 3'd0;
            write_slot <= 2'd0;
            read_slot <= 2'd0;
        end else begin
            count <= count_up - {2'd0, pop};
            write_slot <= write_slot + written;
            read_slot <= read_slot + {1'b0, pop};
        end
    end

    // ENTRIES
    wire [17:0] first_entry = push[0] ? push_entry0 : push_entry1;
    wire [1:0]  second_slot = write_slot + 2'd1;
    wire [71:0] entries;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : slot
            wire        load_first = (accept0 | accept1) & (write_slot == i);
            wire        load_second = accept0 & accept1 & (second_slot == i);
            wire        gated_clock;
            reg  [17:0] value;

            dca_clock_gate u_gate (
                .clk     (clk),
                .en      (load_first | load_second),
                .test_en (scan_en),
                .gclk    (gated_clock)
            );

            always @(posedge gated_clock) begin
                if (load_first) begin
                    value <= first_entry;
                end else begin
                    value <= push_entry1;
                end
            end

            assign entries[i*18 +: 18] = value;
        end
    endgenerate

    assign head = entries[read_slot*18 +: 18];

endmodule
