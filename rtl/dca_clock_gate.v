// Integrated clock gate for register groups with a load enable.
module dca_clock_gate (
    input  wire clk,
    input  wire en,
    input  wire test_en,
    output wire gclk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (en),
        .SE   (test_en),
        .GCLK (gclk)
    );

endmodule
