// ============================================================================
// gated_tb.sv : the netlist against its copy with clock gates read as enables
// ============================================================================
// Drives random enables, test enables and data into gated (the netlist as
// written, with the kit's clock gate cells) and gated_enables (the copy that
// scripts/gates_as_enables.py writes), and compares their outputs after
// every rising edge once each flip-flop has taken data.
`timescale 1ns/1ps

module gated_tb;
  logic       clk = 1'b0;
  logic       ena_a, se_a, ena_b, se_b, scan_en;
  logic [3:0] d;
  wire  [3:0] qn_gated, qn_enables;
  int         cycle, errors, loads_a, loads_b, loads_scan;

  gated         u_gated   (.clk, .ena_a, .se_a, .ena_b, .se_b, .scan_en, .d, .qn(qn_gated));
  gated_enables u_enables (.clk, .ena_a, .se_a, .ena_b, .se_b, .scan_en, .d, .qn(qn_enables));

  always #5 clk = ~clk;

  initial begin
    {ena_a, se_a, ena_b, se_b, scan_en} = 5'b10100;
    d = 4'b0000;
    errors = 0;
    for (cycle = 0; cycle < 4000; cycle++) begin
      @(negedge clk);
      if (cycle >= 2 && qn_gated !== qn_enables) begin
        errors++;
        if (errors <= 5) $display("BENCH FAIL cycle %0d: gated %b, enables %b", cycle, qn_gated, qn_enables);
      end
      if (cycle >= 1) begin
        ena_a   = $urandom_range(0, 3) == 0;
        se_a    = $urandom_range(0, 7) == 0;
        ena_b   = $urandom_range(0, 1);
        se_b    = $urandom_range(0, 7) == 0;
        scan_en = $urandom_range(0, 3) == 0;
        d       = $urandom;
        loads_a    += ena_a | se_a;
        loads_b    += ena_b | se_b;
        loads_scan += (ena_b | se_b) & scan_en;
      end
    end
    $display("GATED %0d cycles, %0d and %0d gate openings, %0d scan loads", cycle, loads_a, loads_b, loads_scan);
    if (errors == 0 && loads_a > 100 && loads_b > 100 && loads_scan > 20) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d differences", errors);
    $finish;
  end
endmodule
