module dpd (clk, axi_clk, rst_n, axi_rst_n, tx_in_valid, tx_out_valid);
  input clk;
  input axi_clk;
  input rst_n;
  input axi_rst_n;
  input tx_in_valid;
  output tx_out_valid;
endmodule
