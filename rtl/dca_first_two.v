// Two lowest set request bits, found with a prefix count over groups of four.
module dca_first_two #(
    parameter WIDTH = 156
) (
    input  wire [WIDTH-1:0]   request,
    output wire [2*WIDTH-1:0] pick,     // pick k at [k*WIDTH +: WIDTH]
    output wire [1:0]         found
);

    localparam GROUPS = (WIDTH + 3) / 4;
    localparam LEVELS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

    // COUNTS WITHIN EACH GROUP
    // A count is a thermometer saturated at two: bit 0 for at least one, bit 1 for at least two.
    wire [4*GROUPS-1:0]   bits = {{(4*GROUPS-WIDTH){1'b0}}, request};
    wire [2*4*GROUPS-1:0] local_below;
    wire [2*GROUPS-1:0]   group_total;

    genvar g;
    genvar level;
    genvar i;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : group
            wire [3:0] r = bits[g*4 +: 4];

            assign local_below[(g*4 + 0)*2 +: 2] = 2'b00;
            assign local_below[(g*4 + 1)*2 +: 2] = {1'b0, r[0]};
            assign local_below[(g*4 + 2)*2 +: 2] = {r[0] & r[1], r[0] | r[1]};
            assign local_below[(g*4 + 3)*2 +: 2] = {(r[0] & r[1]) | (r[0] & r[2]) | (r[1] & r[2]), r[0] | r[1] | r[2]};
            assign group_total[g*2 +: 2]         = {(r[0] & r[1]) | (r[0] & r[2]) | (r[0] & r[3]) | (r[1] & r[2]) | (r[1] & r[3]) | (r[2] & r[3]),
                                                    |r};
        end
    endgenerate

    // PREFIX OVER THE GROUPS
    wire [2*GROUPS-1:0] prefix [0:LEVELS] /* verilator split_var */;

    assign prefix[0] = group_total;

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : stage
            for (g = 0; g < GROUPS; g = g + 1) begin : span
                if (g >= (1 << level)) begin : merge
                    wire [1:0] x = prefix[level][g*2 +: 2];
                    wire [1:0] y = prefix[level][(g - (1 << level))*2 +: 2];

                    assign prefix[level + 1][g*2 +: 2] = {x[1] | y[1] | (x[0] & y[0]), x[0] | y[0]};
                end else begin : hold
                    assign prefix[level + 1][g*2 +: 2] = prefix[level][g*2 +: 2];
                end
            end
        end
    endgenerate

    // PICKS
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : position
            localparam G = i / 4;

            wire [1:0] groups_below = (G == 0) ? 2'b00 : prefix[LEVELS][((G == 0) ? 0 : G - 1)*2 +: 2];
            wire [1:0] local_count  = local_below[i*2 +: 2];
            wire       one_below    = groups_below[0] | local_count[0];
            wire       two_below    = groups_below[1] | local_count[1] | (groups_below[0] & local_count[0]);

            assign pick[i]         = request[i] & ~one_below;
            assign pick[WIDTH + i] = request[i] & one_below & ~two_below;
        end
    endgenerate

    assign found = prefix[LEVELS][(GROUPS-1)*2 +: 2];

endmodule
