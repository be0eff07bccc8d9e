`timescale 1ns/1ps

module scan_shift_tb;
`include "scan_chains.svh"
`include "urchin_dca_ports.svh"

  localparam real PERIOD_NS = 10.0;  // shift at 100 MHz
  localparam int MARGIN = 200;       // cycles shifted beyond the longest chain
  localparam int MARKER = 64;        // bits that must match to place a chain's output

  urchin_dca dut (.*);

  // STREAMS
  int cycles;
  bit sent [SCAN_CHAINS][];
  logic seen [SCAN_CHAINS][];

  initial begin
    int longest;
    longest = 0;
    foreach (SCAN_LENGTH[chain]) begin
      if (SCAN_LENGTH[chain] > longest) longest = SCAN_LENGTH[chain];
    end
    cycles = longest + MARGIN;
    foreach (sent[chain]) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) sent[chain][cycle] = $urandom_range(1);
    end

    // SHIFT
    // Both clocks run together. No link crosses between them, and each
    // domain's chain only needs its own edges.
    idle_inputs();
    rst_n = 1'b1;
    rr_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    clk = 1'b0;
    rr_clk = 1'b0;
    #(PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      rr_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      rr_clk = 1'b0;
    end

    check_chains();
    $finish;
  end

  // CHECK
  // A bit shifted in at cycle t leaves the chain at cycle t + length, inverted once per
  // inversion on the chain's path.
  function automatic int measured_length(int chain);
    for (int lag = 1; lag + MARKER <= cycles; lag++) begin
      bit match;
      match = 1'b1;
      for (int bit_index = 0; bit_index < MARKER && match; bit_index++) begin
        if (seen[chain][lag + bit_index] !== (sent[chain][bit_index] ^ SCAN_INVERTS[chain])) match = 1'b0;
      end
      if (match) return lag;
    end
    return -1;
  endfunction

  task automatic check_chains();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    $display("chain  expected  measured  inverts  unknown  wrong  compared");
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int length;
      int unknown;
      int wrong;
      int first_bad;
      int measured;
      length = SCAN_LENGTH[chain];
      unknown = 0;
      wrong = 0;
      first_bad = -1;
      for (int cycle = length; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[chain][cycle - length] ^ SCAN_INVERTS[chain];
        if ($isunknown(seen[chain][cycle])) unknown++;
        else if (seen[chain][cycle] !== expected) wrong++;
        if (seen[chain][cycle] !== expected && first_bad < 0) first_bad = cycle;
      end
      measured = measured_length(chain);
      $display("%5d  %8d  %8s  %7s  %7d  %5d  %8d", chain, length,
               measured < 0 ? "none" : $sformatf("%0d", measured),
               SCAN_INVERTS[chain] ? "yes" : "no", unknown, wrong, cycles - length);
      if (unknown || wrong) begin
        failed++;
        $error("chain %0d: %0d unknown and %0d wrong bits after %0d shifts, the first at cycle %0d",
               chain, unknown, wrong, length, first_bad);
      end else begin
        passed++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", passed, failed);
  endtask

endmodule
