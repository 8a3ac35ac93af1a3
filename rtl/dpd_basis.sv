// The basis generator takes a TX sample or a replayed observation sample and
// forms the five 12-bit branch values x, x|x|^2, x|x|^4, conj(x), conj(x|x|^2).
// TX samples land in a port register first and are accepted a cycle later, so
// that a slot strobe of the same cycle already shows in slot_downlink and
// slot_new_set. Four two-stage multipliers serve the seven products of a
// sample, three of them twice in consecutive cycles, which holds for any sample
// spacing of two cycles or more. The branch values land together in the output
// register, the first place of every delay line, nine cycles after the input
// register.
module dpd_basis #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int TAPS = 2
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [31:0]  tx_in_data,
  input  logic         tx_in_valid,
  input  logic         slot_downlink,
  input  logic         slot_new_set,
  input  logic         adapt_mode,
  input  logic         adapt_abandon,
  input  logic         replay_valid,
  input  logic [31:0]  replay_observation,
  input  logic [31:0]  replay_reference,
  input  logic [24:0]  basis_shift,
  output logic         tx_dropped,
  output logic         tx_overrun,
  output logic         busy,
  output logic [119:0] basis_data,
  output logic [4:0]   basis_valid,
  output logic [4:0]   basis_advance,
  output logic [4:0]   basis_tag,
  output logic         basis_replay,
  output logic         datapath_wake,
  output logic [31:0]  reference_data,
  output logic         reference_valid
);

  // Cycles the gate stays open after an accepted sample, up to the edge
  // that clears the output valid
  localparam int HOLD = 10;

  // Port register at the west pins
  logic [31:0] port_data;
  logic        port_valid;
  logic        port_previous_valid;

  always_ff @(posedge clk) begin
    port_data <= tx_in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_previous_valid <= 1'b0;
    end else begin
      port_valid <= tx_in_valid;
      port_previous_valid <= port_valid;
    end
  end

  // Accept logic and input register
  logic        tag_pending;
  logic        tx_accept;
  logic        replay_accept;
  logic        tag_now;
  logic [31:0] sample;
  logic        sample_valid;
  logic        sample_replay;
  logic        sample_tag;

  assign tx_accept = port_valid & ~port_previous_valid & slot_downlink & ~reset;
  assign replay_accept = replay_valid & adapt_mode & ~adapt_abandon & ~reset;
  assign tag_now = slot_new_set | tag_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_pending <= 1'b0;
      tx_dropped <= 1'b0;
      tx_overrun <= 1'b0;
      sample_valid <= 1'b0;
      sample_replay <= 1'b0;
      sample_tag <= 1'b0;
      datapath_wake <= 1'b0;
    end else begin
      tag_pending <= tag_now & ~tx_accept;
      tx_dropped <= port_valid & ~slot_downlink;
      tx_overrun <= port_valid & port_previous_valid;
      sample_valid <= tx_accept | replay_accept;
      sample_replay <= replay_accept;
      sample_tag <= tx_accept & tag_now;
      datapath_wake <= tx_accept | replay_accept | slot_new_set;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_accept) begin
      sample <= port_data;
    end else if (replay_accept) begin
      sample <= replay_observation;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_accept) begin
      reference_data <= replay_reference;
    end
  end

  // Clock gate
  logic       gate_on;
  logic [3:0] hold_count;
  logic       gated_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
      gate_on <= 1'b0;
    end else begin
      if (tx_accept || replay_accept) begin
        hold_count <= 4'(HOLD);
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
      gate_on <= tx_accept | replay_accept | (hold_count > 4'd1);
    end
  end

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_on | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Stage flags, k cycles after the input register
  logic [8:1] stage_valid;
  logic [8:1] stage_replay;
  logic [7:1] stage_tag;
  logic [8:0] valid_at;
  logic [8:0] replay_at;
  logic [7:0] tag_at;

  assign valid_at = {stage_valid, sample_valid};
  assign replay_at = {stage_replay, sample_replay};
  assign tag_at = {stage_tag, sample_tag};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_replay <= '0;
      stage_tag <= '0;
    end else begin
      stage_valid <= valid_at[7:0] & ~(replay_at[7:0] & {8{adapt_abandon}});
      stage_replay <= replay_at[7:0];
      stage_tag <= tag_at[6:0];
    end
  end

  logic [24:0] shift_amount;

  always_ff @(posedge gated_clk) begin
    shift_amount <= basis_shift;
  end

  // I and Q copies, two cycles each
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [15:0] copy2_real;
  logic signed [15:0] copy2_imag;
  logic signed [15:0] copy4_real;
  logic signed [15:0] copy4_imag;
  logic signed [15:0] copy6_real;
  logic signed [15:0] copy6_imag;
  logic signed [16:0] copy6_imag_negated;

  assign sample_real = sample[31:16];
  assign sample_imag = sample[15:0];

  always_ff @(posedge gated_clk) begin
    if (valid_at[1]) begin
      copy2_real <= sample_real;
      copy2_imag <= sample_imag;
    end
    if (valid_at[3]) begin
      copy4_real <= copy2_real;
      copy4_imag <= copy2_imag;
    end
    if (valid_at[5]) begin
      copy6_real <= copy4_real;
      copy6_imag <= copy4_imag;
      copy6_imag_negated <= -17'(copy4_imag);
    end
  end

  // Multiplier 1 squares I, then adds the square of Q to give p
  logic signed [15:0] square_operand;
  logic signed [23:0] square_high;
  logic signed [23:0] square_low;
  logic               square_second;
  logic               square_partial_valid;
  logic signed [32:0] square_product;
  logic        [15:0] magnitude2_now;

  assign square_operand = valid_at[0] ? sample_real : sample_imag;

  always_ff @(posedge gated_clk) begin
    if (valid_at[0] || valid_at[1]) begin
      square_high <= square_operand * signed'(square_operand[15:8]);
      square_low <= square_operand * signed'({1'b0, square_operand[7:0]});
      square_second <= ~valid_at[0];
    end
  end

  assign square_partial_valid = valid_at[1] | valid_at[2];

  always_ff @(posedge gated_clk) begin
    if (square_partial_valid) begin
      square_product <= (33'(square_high) <<< 8) + 33'(square_low) + (square_second ? square_product : 33'sd0);
    end
  end

  assign magnitude2_now = square_product[31:16];

  // m2 for the next two cycles
  logic [15:0] magnitude2;

  always_ff @(posedge gated_clk) begin
    if (valid_at[3]) begin
      magnitude2 <= magnitude2_now;
    end
  end

  // Multiplier 2, m2*m2 then I*m2
  logic signed [16:0] operand2_left;
  logic        [15:0] operand2_right;
  logic signed [24:0] partial2_high;
  logic signed [24:0] partial2_low;
  logic signed [31:0] product2;
  logic        [15:0] magnitude4;

  assign operand2_left = valid_at[3] ? 17'(signed'({1'b0, magnitude2_now})) : 17'(copy4_real);
  assign operand2_right = valid_at[3] ? magnitude2_now : magnitude2;

  always_ff @(posedge gated_clk) begin
    if (valid_at[3] || valid_at[4]) begin
      partial2_high <= operand2_left * signed'({1'b0, operand2_right[15:8]});
      partial2_low <= operand2_left * signed'({1'b0, operand2_right[7:0]});
    end
    if (valid_at[4] || valid_at[5]) begin
      product2 <= (32'(partial2_high) <<< 8) + 32'(partial2_low);
    end
  end

  assign magnitude4 = product2[30:15];

  // Multiplier 3, Q*m2 then I*m4
  logic signed [15:0] operand3_left;
  logic        [15:0] operand3_right;
  logic signed [24:0] partial3_high;
  logic signed [24:0] partial3_low;
  logic signed [31:0] product3;

  assign operand3_left = valid_at[4] ? copy4_imag : copy4_real;
  assign operand3_right = valid_at[4] ? magnitude2 : magnitude4;

  always_ff @(posedge gated_clk) begin
    if (valid_at[4] || valid_at[5]) begin
      partial3_high <= operand3_left * signed'({1'b0, operand3_right[15:8]});
      partial3_low <= operand3_left * signed'({1'b0, operand3_right[7:0]});
    end
    if (valid_at[5] || valid_at[6]) begin
      product3 <= (32'(partial3_high) <<< 8) + 32'(partial3_low);
    end
  end

  // Multiplier 4, Q*m4
  logic signed [24:0] partial4_high;
  logic signed [24:0] partial4_low;
  logic signed [31:0] product4;

  always_ff @(posedge gated_clk) begin
    if (valid_at[5]) begin
      partial4_high <= copy4_imag * signed'({1'b0, magnitude4[15:8]});
      partial4_low <= copy4_imag * signed'({1'b0, magnitude4[7:0]});
    end
    if (valid_at[6]) begin
      product4 <= (32'(partial4_high) <<< 8) + 32'(partial4_low);
    end
  end

  // The shifted value (2v) >>> s is kept to 14 bits. The rounding and the
  // 12-bit saturation after it give the same result as from the full width.
  function automatic logic signed [13:0] shift_branch(input logic signed [32:0] value, input logic [4:0] amount);
    logic signed [33:0] shifted;
    shifted = (34'(value) <<< 1) >>> amount;
    if (shifted > 34'sd8191) begin
      return 14'sd8191;
    end
    if (shifted < -34'sd8192) begin
      return -14'sd8192;
    end
    return shifted[13:0];
  endfunction

  function automatic logic [11:0] round_branch(input logic signed [13:0] shifted);
    logic signed [14:0] rounded;
    rounded = (15'(shifted) + 15'sd1) >>> 1;
    if (rounded > 15'sd2047) begin
      return 12'h7ff;
    end
    if (rounded < -15'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  // Shift x|x|^2 and the real half of its conjugate
  logic signed [13:0] shifted1_real;
  logic signed [13:0] shifted1_imag;
  logic signed [13:0] shifted4_real;
  logic signed [32:0] product3_negated;
  logic [4:0] shift4_held;

  // The imaginary half of conj(x|x|^2) is shifted one edge later, with the
  // shift held here, so that a BASIS_SHIFT write in between cannot split the
  // branch between two shifts.
  always_ff @(posedge gated_clk) begin
    if (valid_at[6]) begin
      shifted1_real <= shift_branch(33'(product2), shift_amount[9:5]);
      shifted1_imag <= shift_branch(33'(product3), shift_amount[9:5]);
      shifted4_real <= shift_branch(33'(product2), shift_amount[24:20]);
      shift4_held <= shift_amount[24:20];
      product3_negated <= -33'(product3);
    end
  end

  // Shift the other branches
  logic signed [13:0] shifted0_real;
  logic signed [13:0] shifted0_imag;
  logic signed [13:0] shifted2_real;
  logic signed [13:0] shifted2_imag;
  logic signed [13:0] shifted3_real;
  logic signed [13:0] shifted3_imag;
  logic signed [13:0] shifted4_imag;

  always_ff @(posedge gated_clk) begin
    if (valid_at[7]) begin
      shifted0_real <= shift_branch(33'(copy6_real), shift_amount[4:0]);
      shifted0_imag <= shift_branch(33'(copy6_imag), shift_amount[4:0]);
      shifted2_real <= shift_branch(33'(product3), shift_amount[14:10]);
      shifted2_imag <= shift_branch(33'(product4), shift_amount[14:10]);
      shifted3_real <= shift_branch(33'(copy6_real), shift_amount[19:15]);
      shifted3_imag <= shift_branch(33'(copy6_imag_negated), shift_amount[19:15]);
      shifted4_imag <= shift_branch(product3_negated, shift4_held);
    end
  end

  // Output register, first place of every delay line
  always_ff @(posedge gated_clk) begin
    if (valid_at[8]) begin
      basis_data <= {round_branch(shifted4_imag), round_branch(shifted4_real),
                     round_branch(shifted3_imag), round_branch(shifted3_real),
                     round_branch(shifted2_imag), round_branch(shifted2_real),
                     round_branch(shifted1_imag), round_branch(shifted1_real),
                     round_branch(shifted0_imag), round_branch(shifted0_real)};
    end
  end

  // Flags, one copy per row
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      basis_advance <= '0;
      basis_valid <= '0;
      basis_tag <= '0;
      basis_replay <= 1'b0;
    end else begin
      basis_advance <= {5{valid_at[7] & ~(replay_at[7] & adapt_abandon)}};
      basis_valid <= {5{valid_at[8] & ~(replay_at[8] & adapt_abandon)}};
      basis_replay <= replay_at[8];
      if (valid_at[7]) begin
        basis_tag <= {5{tag_at[7]}};
      end
    end
  end

  assign reference_valid = stage_valid[1] & stage_replay[1];

  assign busy = (|valid_at) | basis_valid[0];

  // Samples two cycles apart or more, also after an abandon
  shared_multiplier_free : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(valid_at[0] && valid_at[1]));

  // Replay pairs and TX samples belong to different slots
  replay_apart_from_transmit : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(tx_accept && adapt_mode));

  gate_open_while_busy : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !((|stage_valid) || basis_valid[0]) || gate_on);

endmodule
