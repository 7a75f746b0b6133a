// ============================================================================
// gated.v : a small netlist with clock gates, input of the gate reading test
// ============================================================================
// Two clock gates: one drives two flip-flops through a clock buffer, the
// other a scan flip-flop directly; a third flip-flop is on the free clock.
// scripts/gates_as_enables.py reads the first two gates as enables.

module gated (clk, ena_a, se_a, ena_b, se_b, scan_en, d, qn);
  input clk;
  input ena_a;
  input se_a;
  input ena_b;
  input se_b;
  input scan_en;
  input [3:0] d;
  output [3:0] qn;
  wire gclk_a;
  wire gclk_a_buffered;
  wire gclk_b;

  ICGx1_ASAP7_75t_R clockgate_a (.GCLK(gclk_a), .ENA(ena_a), .SE(se_a), .CLK(clk));
  BUFx2_ASAP7_75t_R clock_buffer (.A(gclk_a), .Y(gclk_a_buffered));
  DFFHQNx1_ASAP7_75t_R \held[0]  (.QN(qn[0]), .D(d[0]), .CLK(gclk_a_buffered));
  DFFHQNx1_ASAP7_75t_R \held[1]  (.QN(qn[1]), .D(d[1]), .CLK(gclk_a));
  ICGx1_ASAP7_75t_R clockgate_b (.GCLK(gclk_b), .ENA(ena_b), .SE(se_b), .CLK(clk));
  SDFHx1_ASAP7_75t_R \held[2]  (.QN(qn[2]), .D(d[2]), .SE(scan_en), .SI(qn[1]), .CLK(gclk_b));
  DFFHQNx1_ASAP7_75t_R \free[3]  (.QN(qn[3]), .D(d[3]), .CLK(clk));
endmodule
