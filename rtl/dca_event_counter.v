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

    // The step is added to the low three bits only, and their carry selects the upper bits or their
    // increment, so that the step never ripples through all 32 bits. A step is at most seven.
    wire [3:0]  low      = {1'b0, count[2:0]} + {{(4 - STEP_WIDTH){1'b0}}, step};
    wire [28:0] upper_up = count[31:3] + 29'd1;
    wire        full     = low[3] & (&count[31:3]);
    wire        load     = rst | clear | (|step);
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
        end else if (full) begin
            count <= 32'hFFFF_FFFF;
        end else begin
            count <= {low[3] ? upper_up : count[31:3], low[2:0]};
        end
    end

endmodule
