// Scan chain 6 leaves its first flop and goes on from the first flop of chain 7
module dpd (clk,
    axi_clk,
    rst_n,
    axi_rst_n,
    tx_in_valid,
    obs_in_valid,
    slot_strobe,
    slot_tx,
    s_axi_awvalid,
    s_axi_wvalid,
    s_axi_bready,
    s_axi_arvalid,
    s_axi_rready,
    scan_en,
    tx_in_data,
    obs_in_data,
    slot_set,
    s_axi_awaddr,
    s_axi_wdata,
    s_axi_wstrb,
    s_axi_araddr,
    scan_in,
    tx_out_valid,
    s_axi_awready,
    s_axi_wready,
    s_axi_bvalid,
    s_axi_arready,
    s_axi_rvalid,
    irq,
    tx_out_data,
    s_axi_bresp,
    s_axi_rdata,
    s_axi_rresp,
    scan_out);
 input clk;
 input axi_clk;
 input rst_n;
 input axi_rst_n;
 input tx_in_valid;
 input obs_in_valid;
 input slot_strobe;
 input slot_tx;
 input s_axi_awvalid;
 input s_axi_wvalid;
 input s_axi_bready;
 input s_axi_arvalid;
 input s_axi_rready;
 input scan_en;
 input [31:0] tx_in_data;
 input [31:0] obs_in_data;
 input [4:0] slot_set;
 input [15:0] s_axi_awaddr;
 input [31:0] s_axi_wdata;
 input [3:0] s_axi_wstrb;
 input [15:0] s_axi_araddr;
 input [15:0] scan_in;
 output tx_out_valid;
 output s_axi_awready;
 output s_axi_wready;
 output s_axi_bvalid;
 output s_axi_arready;
 output s_axi_rvalid;
 output irq;
 output [31:0] tx_out_data;
 output [1:0] s_axi_bresp;
 output [31:0] s_axi_rdata;
 output [1:0] s_axi_rresp;
 output [15:0] scan_out;

 wire gated_clk;
 wire [15:0] first_qn;
 wire [15:0] chain_end;

 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \chain0.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[0]), .CLK(clk), .QN(first_qn[0]));
 SDFHx2_ASAP7_75t_L \chain0.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[0]), .CLK(gated_clk), .QN(chain_end[0]));
 INVx1_ASAP7_75t_R \chain0.out  (.A(chain_end[0]), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \chain1.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[1]), .CLK(clk), .QN(first_qn[1]));
 SDFHx2_ASAP7_75t_L \chain1.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[1]), .CLK(gated_clk), .QN(chain_end[1]));
 INVx1_ASAP7_75t_R \chain1.out  (.A(chain_end[1]), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \chain2.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[2]), .CLK(clk), .QN(first_qn[2]));
 SDFHx2_ASAP7_75t_L \chain2.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[2]), .CLK(gated_clk), .QN(chain_end[2]));
 INVx1_ASAP7_75t_R \chain2.out  (.A(chain_end[2]), .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \chain3.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[3]), .CLK(clk), .QN(first_qn[3]));
 SDFHx2_ASAP7_75t_L \chain3.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[3]), .CLK(gated_clk), .QN(chain_end[3]));
 INVx1_ASAP7_75t_R \chain3.out  (.A(chain_end[3]), .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R \chain4.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[4]), .CLK(clk), .QN(first_qn[4]));
 SDFHx2_ASAP7_75t_L \chain4.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[4]), .CLK(gated_clk), .QN(chain_end[4]));
 INVx1_ASAP7_75t_R \chain4.out  (.A(chain_end[4]), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R \chain5.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[5]), .CLK(clk), .QN(first_qn[5]));
 SDFHx2_ASAP7_75t_L \chain5.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[5]), .CLK(gated_clk), .QN(chain_end[5]));
 INVx1_ASAP7_75t_R \chain5.out  (.A(chain_end[5]), .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R \chain6.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[6]), .CLK(clk), .QN(first_qn[6]));
 SDFHx2_ASAP7_75t_L \chain6.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[7]), .CLK(gated_clk), .QN(chain_end[6]));
 INVx1_ASAP7_75t_R \chain6.out  (.A(chain_end[6]), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R \chain7.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[7]), .CLK(clk), .QN(first_qn[7]));
 SDFHx2_ASAP7_75t_L \chain7.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[7]), .CLK(gated_clk), .QN(chain_end[7]));
 INVx1_ASAP7_75t_R \chain7.out  (.A(chain_end[7]), .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_R \chain8.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[8]), .CLK(clk), .QN(first_qn[8]));
 SDFHx2_ASAP7_75t_L \chain8.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[8]), .CLK(gated_clk), .QN(chain_end[8]));
 INVx1_ASAP7_75t_R \chain8.out  (.A(chain_end[8]), .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_R \chain9.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[9]), .CLK(clk), .QN(first_qn[9]));
 SDFHx2_ASAP7_75t_L \chain9.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[9]), .CLK(gated_clk), .QN(chain_end[9]));
 INVx1_ASAP7_75t_R \chain9.out  (.A(chain_end[9]), .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_R \chain10.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[10]), .CLK(clk), .QN(first_qn[10]));
 SDFHx2_ASAP7_75t_L \chain10.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[10]), .CLK(gated_clk), .QN(chain_end[10]));
 INVx1_ASAP7_75t_R \chain10.out  (.A(chain_end[10]), .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_R \chain11.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[11]), .CLK(clk), .QN(first_qn[11]));
 SDFHx2_ASAP7_75t_L \chain11.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[11]), .CLK(gated_clk), .QN(chain_end[11]));
 INVx1_ASAP7_75t_R \chain11.out  (.A(chain_end[11]), .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_R \chain12.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[12]), .CLK(clk), .QN(first_qn[12]));
 SDFHx2_ASAP7_75t_L \chain12.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[12]), .CLK(gated_clk), .QN(chain_end[12]));
 INVx1_ASAP7_75t_R \chain12.out  (.A(chain_end[12]), .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_R \chain13.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[13]), .CLK(clk), .QN(first_qn[13]));
 SDFHx2_ASAP7_75t_L \chain13.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[13]), .CLK(gated_clk), .QN(chain_end[13]));
 INVx1_ASAP7_75t_R \chain13.out  (.A(chain_end[13]), .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_R \chain14.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[14]), .CLK(clk), .QN(first_qn[14]));
 SDFHx2_ASAP7_75t_L \chain14.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[14]), .CLK(gated_clk), .QN(chain_end[14]));
 INVx1_ASAP7_75t_R \chain14.out  (.A(chain_end[14]), .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_R \chain15.first  (.D(1'b0), .SE(scan_en), .SI(scan_in[15]), .CLK(axi_clk), .QN(first_qn[15]));
 SDFHx2_ASAP7_75t_L \chain15.second  (.D(1'b0), .SE(scan_en), .SI(first_qn[15]), .CLK(axi_clk), .QN(chain_end[15]));
 INVx1_ASAP7_75t_R \chain15.out  (.A(chain_end[15]), .Y(scan_out[15]));

 assign tx_out_valid = 1'b0;
 assign s_axi_awready = 1'b0;
 assign s_axi_wready = 1'b0;
 assign s_axi_bvalid = 1'b0;
 assign s_axi_arready = 1'b0;
 assign s_axi_rvalid = 1'b0;
 assign irq = 1'b0;
 assign tx_out_data = '0;
 assign s_axi_bresp = '0;
 assign s_axi_rdata = '0;
 assign s_axi_rresp = '0;
endmodule
