// A block whose idle trace toggles as much as its full-load trace
module dpd (clk, a, y);
  input clk;
  input a;
  output y;
  wire d;

  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(d));
  DFFHQNx1_ASAP7_75t_R u_flop (.D(d), .CLK(clk), .QN(y));
endmodule
