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

    // Scan shifts through the bypass, so the chain never ends on a first stage
    assign q = test_mode ? d : stage2;

endmodule
