// Slice map: 128 entries of {push, slice} in flip-flops with four lookup ports and a register read port.
module dca_slice_map (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    // REGISTER ACCESS
    input  wire        write,
    input  wire [6:0]  write_core,
    input  wire [7:0]  write_value,
    input  wire [6:0]  read_core,
    output wire [7:0]  read_value,

    // LOOKUP PORTS
    input  wire [27:0] map_core,
    output wire [31:0] map_entry
);

    // ENTRIES
    wire [1023:0] entries;

    genvar c;
    generate
        for (c = 0; c < 128; c = c + 1) begin : entry
            localparam [7:0] RESET_VALUE = c;
            wire       load = rst | (write & (write_core == c));
            wire       gated_clock;
            reg  [7:0] value;

            dca_clock_gate u_gate (
                .clk     (clk),
                .en      (load),
                .test_en (scan_en),
                .gclk    (gated_clock)
            );

            always @(posedge gated_clock) begin
                if (rst) begin
                    value <= RESET_VALUE;
                end else begin
                    value <= write_value;
                end
            end

            assign entries[c*8 +: 8] = value;
        end
    endgenerate

    // READ PORTS
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : lookup
            assign map_entry[p*8 +: 8] = entries[map_core[p*7 +: 7]*8 +: 8];
        end
    endgenerate

    assign read_value = entries[read_core*8 +: 8];

endmodule
