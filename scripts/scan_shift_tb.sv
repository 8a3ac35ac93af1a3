// Scan shift through every chain of a dpd netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int LEAST_OVERLAP = 64;

  real period_ns = 5.0;
  int scan_flops = -1;
  int shift_cycles = 0;

  // Ports
  logic        clk = 1'b0;
  logic        axi_clk;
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
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // The tester drives one shift clock into both clock ports.
  assign axi_clk = clk;

  // The netlist's top, dpd unless the build names another
`ifndef DUT_MODULE
`define DUT_MODULE dpd
`endif
  `DUT_MODULE dut (.*);

  // Applied and observed bits, one queue a chain
  bit applied [CHAINS][$];
  bit observed [CHAINS][$];
  bit [31:0] pattern_state [CHAINS];
  string polarity_name [2] = '{"not inverting", "inverting"};

  function automatic bit next_bit(int chain);
    bit [31:0] state = pattern_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern_state[chain] = state;
    return state[0];
  endfunction

  // Delay at which the pattern applied to one chain input reappears at a chain
  // output, with one polarity throughout, or -1
  function automatic int delay_between(int output_chain, int input_chain, output bit inverted);
    for (int delay = 0; delay <= shift_cycles - LEAST_OVERLAP; delay++) begin
      bit polarity = observed[output_chain][delay] ^ applied[input_chain][0];
      bit matched = 1'b1;
      for (int cycle = delay; cycle < shift_cycles; cycle++) begin
        if ((observed[output_chain][cycle] ^ applied[input_chain][cycle - delay]) != polarity) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        inverted = polarity;
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int broken;
    int chained;
    int length;
    bit inverted;
    bit value;

    broken = 0;
    chained = 0;

    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("scan_flops=%d", scan_flops))
      $fatal(1, "no +scan_flops given");
    shift_cycles = scan_flops + 4 * LEAST_OVERLAP;
    for (int chain = 0; chain < CHAINS; chain++)
      pattern_state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
    $display("shifting %0d cycles at %0.3f ns through %0d chains", shift_cycles, period_ns, CHAINS);

    // Shift
    // Each bit is applied in the low phase and the outputs are read just before
    // the rising edge, so a chain of N flops returns a bit N cycles later and a
    // chain that is a bare wire returns it at once.
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = next_bit(chain);
        scan_in[chain] = value;
        applied[chain].push_back(value);
      end
      #(period_ns / 4.0);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain].push_back(scan_out[chain] === 1'b1);
      #(period_ns / 4.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end

    // Chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = delay_between(chain, chain, inverted);
      if (length > 0) begin
        $display("scan chain %2d: %5d flops, %0s", chain, length, polarity_name[inverted]);
        chained += length;
      end
      else if (length == 0) begin
        $display("scan chain %2d: scan_out[%0d] follows scan_in[%0d] with no flop between", chain, chain, chain);
        broken++;
      end
      else begin
        $display("scan chain %2d: the pattern of scan_in[%0d] never reaches scan_out[%0d]", chain, chain, chain);
        for (int other = 0; other < CHAINS; other++) begin
          if (other != chain && delay_between(chain, other, inverted) >= 0)
            $display("scan chain %2d: scan_out[%0d] carries the pattern of scan_in[%0d]", chain, chain, other);
        end
        broken++;
      end
    end

    $display("scan flops: %0d on the chains, %0d in the netlist", chained, scan_flops);
    if (broken == 0 && chained == scan_flops) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops", CHAINS, chained);
      $finish;
    end
    else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains broken, %0d of %0d scan flops on working chains",
               broken, CHAINS, chained, scan_flops);
      $fatal(1);
    end
  end

endmodule
