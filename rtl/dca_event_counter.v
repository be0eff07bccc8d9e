// Saturating 32-bit event counter that any register write clears.
module dca_event_counter #(
    parameter STEP_WIDTH = 1
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  clear,
    input  wire [STEP_WIDTH-1:0] step,
    output reg  [31:0]           count
);

    wire [32:0] sum = {1'b0, count} + {{(33 - STEP_WIDTH){1'b0}}, step};
    wire        load = rst | clear | (|step);
    wire        gated_clock;

    dca_clock_gate u_gate (
        .clk     (clk),
        .en      (load),
        .test_en (scan_en),
        .gclk    (gated_clock)
    );

    // A clear drops the events of its own cycle
    always @(posedge gated_clock) begin
        if (rst | clear) begin
            count <= 32'd0;
        end else if (sum[32]) begin
            count <= 32'hFFFF_FFFF;
        end else begin
            count <= sum[31:0];
        end
    end

endmodule
