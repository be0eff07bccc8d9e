// Lowest set request bit, found with a log-depth prefix OR.
module dca_first_one #(
    parameter WIDTH = 96
) (
    input  wire [WIDTH-1:0] request,
    output wire [WIDTH-1:0] first,
    output wire [WIDTH-1:0] below,    // some request at a lower index
    output wire             any
);

    localparam LEVELS = $clog2(WIDTH);

    wire [WIDTH-1:0] prefix [0:LEVELS];

    assign prefix[0] = request;

    genvar level;
    genvar bit_index;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : stage
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : span
                if (bit_index >= (1 << level)) begin : merge
                    assign prefix[level + 1][bit_index] = prefix[level][bit_index] | prefix[level][bit_index - (1 << level)];
                end else begin : hold
                    assign prefix[level + 1][bit_index] = prefix[level][bit_index];
                end
            end
        end
    endgenerate

    assign below = {prefix[LEVELS][WIDTH-2:0], 1'b0};
    assign first = request & ~below;
    assign any   = prefix[LEVELS][WIDTH-1];

endmodule
