module lane (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  AO33x2_ASAP7_75t_R u_and_or (.A1(a), .A2(b), .A3(c), .B1(a), .B2(b), .B3(c), .Y(n1));
  NAND4xp75_ASAP7_75t_L u_nand (.A(a), .B(b), .C(c), .D(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL \u_flop.q_reg (.CLK(clk), .D(n2), .QN(y));
endmodule

module top (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output [1:0] y;
  wire n3;
  lane u_lane0 (.clk(clk), .a(a), .b(b), .c(c), .y(y[0]));
  lane u_lane1 (.clk(clk), .a(b), .b(c), .c(a), .y(n3));
  INVxp33_ASAP7_75t_R u_weak (.A(n3), .Y(y[1]));
  DFFHQx4_ASAP7_75t_R u_plain (.CLK(clk), .D(a), .Q());
  BUFx2_ASAP7_75t_R u_buffer (.A(a), .Y());
  TAPCELL_ASAP7_75t_R u_tap ();
  NAND2x7_ASAP7_75t_R u_unknown (.A(a), .B(b), .Y());
  fakeram7_256x34 u_ram (.clk(clk));
endmodule
