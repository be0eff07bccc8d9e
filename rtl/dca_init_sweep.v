// Row counter that clears every SRAM once after a fabric reset.
module dca_init_sweep (
    input  wire       clk,
    input  wire       rst,
    output wire       sweep_active,
    output wire [7:0] sweep_row,
    output reg        sweep_done
);

    reg [8:0] count;  // bit 8 set after row 255

    always @(posedge clk) begin
        if (rst) begin
            count <= 9'd0;
        end else if (!count[8]) begin
            count <= count + 9'd1;
        end
    end

    assign sweep_active = ~count[8];
    assign sweep_row = count[7:0];

    // Each SRAM cluster registers the row before its banks, so the last row is
    // written one edge after the count passes it. Done follows by that edge.
    always @(posedge clk) begin
        if (rst) begin
            sweep_done <= 1'b0;
        end else begin
            sweep_done <= count[8];
        end
    end

endmodule
