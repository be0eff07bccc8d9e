// Fabric reset synchronizer with an early reset for the handshake registers.
module dca_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire early_rst,
    output reg  rst
);

    reg stage1;
    reg stage2;

    // SYNCHRONIZER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign early_rst = test_mode ? ~rst_n : ~stage2;

    // LOGIC RESET
    // The logic follows one edge behind, so ready and valid are already low
    // at the edge where it resets.
    always @(posedge clk) begin
        rst <= early_rst;
    end

endmodule
