// SLVT share case: two of five cells are SLVT

module lmu_top (clk, a, b, y, q);
  input clk;
  input a;
  input b;
  output y;
  output q;
  wire n1;
  wire n2;
  wire n3;

  NAND2xp5_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_SL u_and (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_R u_buf (.A(n3), .Y(y));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n3), .QN(q));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
