// ============================================================================
// slvt_heavy.v : netlist over the SLVT share, for check_vt
// ============================================================================
// Two of its four logic cells are SLVT. The tap is not counted.

module slvt_heavy (
  input  wire a,
  input  wire b,
  output wire y
);

  wire nand_out;
  wire first_out;
  wire second_out;

  NAND2xp5_ASAP7_75t_SL u_nand   (.A(a), .B(b), .Y(nand_out));
  INVx1_ASAP7_75t_SL    u_first  (.A(nand_out), .Y(first_out));
  INVx1_ASAP7_75t_R     u_second (.A(first_out), .Y(second_out));
  BUFx2_ASAP7_75t_L     u_buffer (.A(second_out), .Y(y));
  TAPCELL_ASAP7_75t_R   u_tap ();

endmodule
