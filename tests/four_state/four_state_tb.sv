`timescale 1ns/1ps

module four_state_tb;
`include "urchin_dca_ports.svh"

  localparam real CLK_NS = 0.74;
  localparam real RR_CLK_NS = 4.0;
  localparam int RESET_CYCLES = 32;  // clk cycles, about six of rr_clk
  localparam int RUN_CYCLES = 600;   // the init sweep takes 256

  urchin_dca dut (.*);

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd phase to keep the domains apart
  initial begin
    rr_clk = 1'b0;
    #1.313;
    forever #(RR_CLK_NS / 2.0) rr_clk = ~rr_clk;
  end

  // RESET AND IDLE RUN
  bit fabric_running;
  bit ring_running;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    rr_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    fabric_running = 1'b1;
    @(negedge rr_clk);
    rr_rst_n = 1'b1;
    ring_running = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    report();
    $finish;
  end

  // CHECKS
  // Fields that the interface leaves undefined while their valid is low are checked only
  // while it is high. Their unknown edges while it is low are counted apart and do not fail.
  string names[$];
  int edges[string];
  int unknown[string];
  int unknown_idle[string];
  realtime first_unknown[string];

  function automatic void sample(string name, logic [63:0] value, bit running, logic valid = 1'b1);
    if (!running) return;
    if (!edges.exists(name)) begin
      names.push_back(name);
      edges[name] = 0;
      unknown[name] = 0;
      unknown_idle[name] = 0;
    end
    if (valid !== 1'b1) begin
      if ($isunknown(value)) unknown_idle[name]++;
      return;
    end
    edges[name]++;
    if ($isunknown(value)) begin
      if (!unknown[name]) first_unknown[name] = $realtime;
      unknown[name]++;
    end
  endfunction

  always @(posedge clk or posedge rr_clk) begin
    sample("rp0_ready", rp0_ready, fabric_running);
    sample("rp1_ready", rp1_ready, fabric_running);
    sample("rp2_ready", rp2_ready, fabric_running);
    sample("rp3_ready", rp3_ready, fabric_running);
    sample("ms0_valid", ms0_valid, fabric_running);
    sample("ms1_valid", ms1_valid, fabric_running);
    sample("ms2_valid", ms2_valid, fabric_running);
    sample("ms3_valid", ms3_valid, fabric_running);
    sample("ms0_push", ms0_push, fabric_running, ms0_valid);
    sample("ms1_push", ms1_push, fabric_running, ms1_valid);
    sample("ms2_push", ms2_push, fabric_running, ms2_valid);
    sample("ms3_push", ms3_push, fabric_running, ms3_valid);
    sample("ms0_tag", ms0_tag, fabric_running, ms0_valid);
    sample("ms1_tag", ms1_tag, fabric_running, ms1_valid);
    sample("ms2_tag", ms2_tag, fabric_running, ms2_valid);
    sample("ms3_tag", ms3_tag, fabric_running, ms3_valid);
    sample("rr_out_valid", rr_out_valid, ring_running);
    sample("rr_out_op", rr_out_op, ring_running, rr_out_valid);
    sample("rr_out_hop", rr_out_hop, ring_running, rr_out_valid);
  end

  // REPORT
  function automatic void report();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    $display("%14s %7s %8s %13s", "output", "edges", "unknown", "unknown idle");
    foreach (names[index]) begin
      string name;
      name = names[index];
      $display("%14s %7d %8d %13d", name, edges[name], unknown[name], unknown_idle[name]);
      if (unknown[name]) begin
        failed++;
        $error("%s is unknown at %0d edges after reset, the first at %0t", name, unknown[name],
               first_unknown[name]);
      end else begin
        passed++;
      end
    end

    // With idle inputs every root port must be ready once the init sweep has ended, which
    // shows that the run left reset at all.
    if ({rp3_ready, rp2_ready, rp1_ready, rp0_ready} === 4'b1111) begin
      passed++;
    end else begin
      failed++;
      $error("root ports ready %b at the end of the idle run, 1111 expected after the init sweep",
             {rp3_ready, rp2_ready, rp1_ready, rp0_ready});
    end
    $display("four-state: %0d passed, %0d failed", passed, failed);
  endfunction

endmodule
