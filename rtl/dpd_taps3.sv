// The block at three taps per branch
module dpd_taps3 (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic [31:0] tx_in_data,
  input  logic        tx_in_valid,
  output logic [31:0] tx_out_data,
  output logic        tx_out_valid,
  input  logic [31:0] obs_in_data,
  input  logic        obs_in_valid,

  input  logic        slot_strobe,
  input  logic [4:0]  slot_set,
  input  logic        slot_tx,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  dpd #(
    .TAPS (3)
  ) u_dpd (
    .*
  );

endmodule
