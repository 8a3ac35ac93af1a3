// Four-state reset of a dpd netlist, which must leave no control output unknown
`timescale 1ns/1ps

module reset_state_tb;

  localparam int RESET_CYCLES = 32;
  localparam int TIMEOUT_CYCLES = 64;

  real period_ns = 0.904224;
  bit gates_closed = 1'b0;

  // Ports
  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        axi_rst_n = 1'b1;
  logic [31:0] tx_in_data = '0;
  logic        tx_in_valid = 1'b0;
  wire  [31:0] tx_out_data;
  wire         tx_out_valid;
  logic [31:0] obs_in_data = '0;
  logic        obs_in_valid = 1'b0;
  logic        slot_strobe = 1'b0;
  logic [4:0]  slot_set = '0;
  logic        slot_tx = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  wire         irq;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // The netlist's top, dpd unless the build names another
`ifndef DUT_MODULE
`define DUT_MODULE dpd
`endif
  `DUT_MODULE dut (.*);

  `include "clock_gate_forces.svh"

  // Clocks
  // axi_clk rises with every other rising edge of clk, as at the block's pins.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Control outputs
  bit checking = 1'b0;
  int cycle = 0;
  int unknown_cycles [string];
  int unanswered = 0;
  int output_samples = 0;
  int unknown_samples = 0;

  task automatic check_known(string name, logic [1:0] value);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        $display("cycle %0d: %s is unknown", cycle, name);
        unknown_cycles[name] = 0;
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      check_known("tx_out_valid", tx_out_valid);
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_bresp", s_axi_bresp);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_rvalid", s_axi_rvalid);
      check_known("s_axi_rresp", s_axi_rresp);
      check_known("irq", irq);
      if (tx_out_valid === 1'b1) begin
        output_samples++;
        if ($isunknown(tx_out_data))
          unknown_samples++;
      end
    end
  end

  // AXI accesses
  task automatic axi_read(logic [15:0] address);
    int waited;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (waited = 0; waited < TIMEOUT_CYCLES; waited++) begin
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1)
        break;
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    while (waited < TIMEOUT_CYCLES && s_axi_rvalid !== 1'b1) begin
      @(posedge axi_clk);
      waited++;
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
    if (waited >= TIMEOUT_CYCLES) begin
      $display("cycle %0d: no response to the read of 0x%04h", cycle, address);
      unanswered++;
    end
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    int waited;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (waited = 0; waited < TIMEOUT_CYCLES; waited++) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
        break;
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (waited < TIMEOUT_CYCLES && s_axi_bvalid !== 1'b1) begin
      @(posedge axi_clk);
      waited++;
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
    if (waited >= TIMEOUT_CYCLES) begin
      $display("cycle %0d: no response to the write of 0x%04h", cycle, address);
      unanswered++;
    end
  endtask

  initial begin
    gates_closed = $test$plusargs("gates_closed");

    // Before reset
    // With the gates held closed, every flop behind them keeps its unknown
    // start value until the reset itself opens the gates.
    if (gates_closed)
      close_clock_gates();
    repeat (20) @(negedge clk);
    @(posedge clk);
    #(period_ns / 4.0);
    if (gates_closed && !clock_gates_low())
      $fatal(1, "RESET STATE FAIL: the clock gates could not be held closed");

    // Both resets together
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    if (gates_closed)
      open_clock_gates();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    $display("cycle %0d: resets released, %0d clock gates %0s before reset", cycle, CLOCK_GATES,
             gates_closed ? "closed" : "free");

    // Register traffic
    repeat (8) @(negedge clk);
    axi_read(16'h0000);
    axi_write(16'h0010, 32'h0000_003F);

    // Set 0 written in full with every coefficient non-zero. The filter history
    // behind the first samples is never written, so their outputs are known
    // only if reset cleared the delay lines.
    for (int word = 0; word < 4; word++)
      for (int dword = 0; dword < 8; dword++)
        axi_write(16'h8000 + 16'(32 * word + 4 * dword), 32'h0081_0204 + 32'(word * 8 + dword));

    // A downlink slot, which opens the array's gate, and a burst of samples
    @(negedge clk);
    slot_strobe = 1'b1;
    slot_tx = 1'b1;
    @(negedge clk);
    slot_strobe = 1'b0;
    repeat (32) begin
      @(negedge clk);
      tx_in_data = 32'h1000_F000;
      tx_in_valid = 1'b1;
      @(negedge clk);
      tx_in_valid = 1'b0;
    end
    repeat (64) @(negedge clk);
    checking = 1'b0;

    foreach (unknown_cycles[name])
      $display("%s unknown in %0d cycles", name, unknown_cycles[name]);

    // Without output samples the array's gate never opened, and the case that
    // matters most went untried.
    $display("%0d output samples after the downlink strobe, %0d of them unknown", output_samples, unknown_samples);
    if (unknown_cycles.num() == 0 && unanswered == 0 && output_samples > 0 && unknown_samples == 0) begin
      $display("RESET STATE PASS: control outputs and output samples known after reset, clock gates %0s before reset",
               gates_closed ? "closed" : "free");
      $finish;
    end
    else begin
      $display("RESET STATE FAIL: %0d control outputs unknown, %0d accesses unanswered, %0d output samples, %0d unknown, clock gates %0s before reset",
               unknown_cycles.num(), unanswered, output_samples, unknown_samples, gates_closed ? "closed" : "free");
      $fatal(1);
    end
  end

endmodule
