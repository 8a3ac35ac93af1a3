// Two fractional-drive cells and one SLVT flip-flop among ten cells, over the 10% that the ECO may change
module dpd (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;

  INVxp33_ASAP7_75t_R _01_ (.A(a), .Y(n1));
  HB1xp67_ASAP7_75t_L _02_ (.A(n1), .Y(n2));
  NOR2x1_ASAP7_75t_R _03_ (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_R _04_ (.A(n3), .Y(n4));
  INVx2_ASAP7_75t_L _05_ (.A(n4), .Y(n5));
  INVx2_ASAP7_75t_L _06_ (.A(n5), .Y(n6));
  AND2x2_ASAP7_75t_R _07_ (.A(n6), .B(b), .Y(n7));
  OR2x2_ASAP7_75t_R _08_ (.A(n7), .B(a), .Y(n8));
  BUFx2_ASAP7_75t_R _09_ (.A(n8), .Y(n9));
  DFFHQNx1_ASAP7_75t_SL \u_regs.flop$_DFF_P_  (.D(n9), .CLK(clk), .QN(y));
endmodule
