// Fabric reset synchronizer with an early reset for the handshake registers.
module dca_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire early_rst,
    output reg  rst
);

    wire released;

    // SYNCHRONIZER
    // rst_n enters at the first stage's data pin only, so the raw reset reaches nothing but
    // the synchronizer; test_mode bypasses it for scan.
    dca_sync u_sync (
        .clk       (clk),
        .test_mode (test_mode),
        .d         (rst_n),
        .q         (released)
    );

    assign early_rst = ~released;

    // LOGIC RESET
    // The logic follows one edge behind, so ready and valid are already low
    // at the edge where it resets.
    always @(posedge clk) begin
        rst <= early_rst;
    end

endmodule
