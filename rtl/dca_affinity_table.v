// One root port's replica of the affinity table in four SRAM banks.
module dca_affinity_table (
    input  wire        clk,
    input  wire        scan_en,

    // INIT SWEEP
    input  wire        sweep_active,
    input  wire [7:0]  sweep_row,

    // PORT LOOKUP
    input  wire        lookup_read,   // bank read at the coming edge
    input  wire [1:0]  lookup_bank,
    input  wire [7:0]  lookup_row,
    input  wire [1:0]  word_bank,     // bank read at the last edge
    output wire [63:0] lookup_word,

    // LEARNER
    input  wire        learn_read,
    input  wire        learn_write,
    input  wire [1:0]  learn_bank,
    input  wire [7:0]  learn_row,
    input  wire [63:0] learn_wdata,
    output reg  [63:0] learn_rdata,   // word of the read two edges back
    output wire [3:0]  bank_busy
);

    wire [63:0] rdata [0:3];
    reg  [1:0]  learn_word_bank;
    reg         learn_word_read;

    // SWEEP REGISTERS
    // The sweep's count is registered beside the banks, so the wire from the
    // counter ends in a register and only this short hop reaches the macros.
    reg         sweep_write;
    reg  [7:0]  sweep_address;

    always @(posedge clk) begin
        sweep_write <= sweep_active;
        sweep_address <= sweep_row;
    end

    // BANKS
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire        lookup_here = lookup_read & (lookup_bank == b);
            wire        learn_here = (learn_read | learn_write) & (learn_bank == b);
            wire        ce = sweep_write | lookup_here | learn_here;
            wire        we = sweep_write | (learn_write & (learn_bank == b));
            wire [7:0]  addr = sweep_write ? sweep_address : (lookup_here ? lookup_row : learn_row);
            wire [63:0] wdata = sweep_write ? 64'd0 : learn_wdata;

            dca_sram u_bank (
                .clk   (clk),
                .ce    (ce),
                .we    (we),
                .addr  (addr),
                .wdata (wdata),
                .rdata (rdata[b])
            );

            assign bank_busy[b] = lookup_here;
        end
    endgenerate

    assign lookup_word = rdata[word_bank];

    // LEARNER READ WORD
    // The word is registered here before it crosses the strip to the learner.
    wire word_clock;

    always @(posedge clk) begin
        learn_word_bank <= learn_bank;
        learn_word_read <= learn_read;
    end

    dca_clock_gate u_word_gate (
        .clk     (clk),
        .en      (learn_word_read),
        .test_en (scan_en),
        .gclk    (word_clock)
    );

    always @(posedge word_clock) begin
        learn_rdata <= rdata[learn_word_bank];
    end

endmodule
