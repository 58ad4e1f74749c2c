// Allowed cells only, one SLVT gate in five logic instances.
module kit_clean (
  input  wire a,
  input  wire b,
  input  wire clk,
  output wire q
);
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  BUFx3_ASAP7_75t_R u_buf (.A(n2), .Y(n3));
  XNOR2x1_ASAP7_75t_L u_xnor (.A(n3), .B(a), .Y(n4));
  DFFHQNx2_ASAP7_75t_L u_flop (.CLK(clk), .D(n4), .QN(q));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
