// Behavioural model of the kit's AND-OR cell for the simulator.
module AO22x1_ASAP7_75t_R (
    output wire Y,
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
