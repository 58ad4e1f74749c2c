// Allowed cells only, but two of the three logic instances are SLVT.
module kit_slvt_share (
  input  wire a,
  input  wire b,
  input  wire clk,
  output wire q
);
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx2_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(q));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
