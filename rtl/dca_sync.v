// Two-flop synchronizer with a test-mode bypass.
module dca_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             test_mode,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    always @(posedge clk) begin
        stage1 <= d;
        stage2 <= stage1;
    end

    // TEST BYPASS
    // Scan shifts through the bypass, so the chain never ends on a first stage. The select is
    // a kit cell because synthesis built a plain mux as an AOI222 whose redundant third term
    // read d and stage 2 outside test mode, so that d reached the logic past the flops.
    wire normal_mode = ~test_mode;

    genvar index;
    generate
        for (index = 0; index < WIDTH; index = index + 1) begin : g_bit
            AO22x1_ASAP7_75t_R u_bypass (
                .A1 (test_mode),
                .A2 (d[index]),
                .B1 (normal_mode),
                .B2 (stage2[index]),
                .Y  (q[index])
            );
        end
    endgenerate

endmodule
