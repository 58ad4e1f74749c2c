// One NAND2xp33, the weakest NAND2, among allowed cells.
module kit_banned_cell (
  input  wire a,
  input  wire b,
  input  wire clk,
  output wire q
);
  wire n1;
  wire n2;
  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  DFFHQNx2_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(q));
endmodule
