// The filter history flop has no reset, so the first output sample after reset is unknown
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


 wire reset_first_n;
 wire core_reset_n;
 wire valid_next;
 wire valid_n;
 wire sample_n;
 wire history_n;
 wire history_next;
 wire sample;
 wire history;
 wire reset_active;
 wire gate_enable;
 wire gated_clk;

 DFFHQNx1_ASAP7_75t_R \u_core_reset_sync.stage[0]  (.D(rst_n), .CLK(clk), .QN(reset_first_n));
 DFFHQNx1_ASAP7_75t_R \u_core_reset_sync.stage[1]  (.D(reset_first_n), .CLK(clk), .QN(core_reset_n));
 AND2x2_ASAP7_75t_R \u_array.valid_and  (.A(core_reset_n), .B(tx_in_valid), .Y(valid_next));
 SDFHx1_ASAP7_75t_R \u_array.valid  (.D(valid_next), .SE(scan_en), .SI(scan_in[0]), .CLK(clk), .QN(valid_n));
 INVx1_ASAP7_75t_R \u_array.valid_inv  (.A(valid_n), .Y(tx_out_valid));
 SDFHx1_ASAP7_75t_R \u_array.sample  (.D(tx_in_data[0]), .SE(scan_en), .SI(valid_n), .CLK(clk), .QN(sample_n));
 INVx1_ASAP7_75t_R \u_array.sample_inv  (.A(sample_n), .Y(sample));
 AO22x1_ASAP7_75t_R \u_array.history_mux  (.A1(valid_n), .A2(history), .B1(tx_out_valid), .B2(sample), .Y(history_next));
 INVx1_ASAP7_75t_R \u_array.reset_inv  (.A(core_reset_n), .Y(reset_active));
 OR2x2_ASAP7_75t_R \u_array.gate_or  (.A(tx_out_valid), .B(reset_active), .Y(gate_enable));
 ICGx1_ASAP7_75t_R \u_array.u_clock_gate.u_cell  (.CLK(clk), .ENA(gate_enable), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \u_array.history  (.D(history_next), .SE(scan_en), .SI(sample_n), .CLK(gated_clk), .QN(history_n));
 INVx1_ASAP7_75t_R \u_array.history_inv  (.A(history_n), .Y(history));
 XOR2x1_ASAP7_75t_R \u_array.filter  (.A(sample), .B(history), .Y(tx_out_data[0]));

 assign s_axi_awready = 1'b1;
 assign s_axi_wready = 1'b1;
 assign s_axi_bvalid = 1'b1;
 assign s_axi_arready = 1'b1;
 assign s_axi_rvalid = 1'b1;
 assign irq = 1'b0;
 assign tx_out_data[31:1] = '0;
 assign s_axi_bresp = '0;
 assign s_axi_rdata = '0;
 assign s_axi_rresp = '0;
 assign scan_out = {15'd0, history_n};
endmodule
