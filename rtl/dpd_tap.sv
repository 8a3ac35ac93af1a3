// One complex coefficient with its two 12 x 14 multipliers.
// The array issues four kinds of operand pairs: the filter product in two
// halves (real, imaginary) and, in adaptation, the update product in two
// halves. Each multiplier registers its partial products, then the two
// products are added or subtracted into one complex half. Filter halves go to
// the combiner, update halves go into the 20-bit accumulators.
module dpd_tap (
  input  logic        clk,
  input  logic        reset,
  input  logic        issue_filter_real,
  input  logic        issue_filter_imag,
  input  logic        issue_update_real,
  input  logic        issue_update_imag,
  input  logic        swap,
  input  logic        partial_load,
  input  logic        combine_load,
  input  logic        combine_subtract,
  input  logic        hold_real,
  input  logic        accumulate_real,
  input  logic        accumulate_imag,
  input  logic        refresh_real,
  input  logic        refresh_imag,
  input  logic        adapt_load,
  input  logic        shadow_write,
  input  logic [39:0] shadow_data,
  input  logic        line_shift,
  input  logic        line_clear,
  input  logic [23:0] line_in,
  input  logic [23:0] basis_in,
  input  logic [23:0] basis_update,
  input  logic [27:0] error_value,
  output logic [23:0] basis_out,
  output logic [26:0] product_real,
  output logic [26:0] product_imag,
  output logic [39:0] accumulator
);

  // Q1.12 coefficient from a 20-bit accumulator, rounded before saturation
  function automatic logic signed [13:0] coefficient_of(input logic signed [19:0] value);
    logic signed [20:0] rounded;
    rounded = (21'(value) + 21'sd32) >>> 6;
    if (rounded > 21'sd8191) begin
      return 14'sd8191;
    end
    return rounded[13:0];
  endfunction

  logic signed [19:0] shadow_real;
  logic signed [19:0] shadow_imag;
  logic signed [19:0] accumulator_real;
  logic signed [19:0] accumulator_imag;
  logic signed [13:0] coefficient_real;
  logic signed [13:0] coefficient_imag;

  // Delay line slot
  always_ff @(posedge clk) begin
    if (line_clear) begin
      basis_out <= '0;
    end else if (line_shift) begin
      basis_out <= line_in;
    end
  end

  // Operands
  logic signed [13:0] operand_a_coefficient;
  logic signed [11:0] operand_a_basis;
  logic signed [13:0] operand_b_coefficient;
  logic signed [11:0] operand_b_basis;

  always_ff @(posedge clk) begin
    if (issue_filter_real) begin
      operand_a_coefficient <= coefficient_real;
      operand_a_basis <= basis_in[11:0];
      operand_b_coefficient <= coefficient_imag;
      operand_b_basis <= basis_in[23:12];
    end else if (issue_filter_imag) begin
      operand_a_coefficient <= coefficient_real;
      operand_a_basis <= basis_in[23:12];
      operand_b_coefficient <= coefficient_imag;
      operand_b_basis <= basis_in[11:0];
    end else if (issue_update_real) begin
      operand_a_coefficient <= error_value[13:0];
      operand_a_basis <= basis_update[11:0];
      operand_b_coefficient <= error_value[27:14];
      operand_b_basis <= basis_update[23:12];
    end else if (issue_update_imag) begin
      operand_a_coefficient <= error_value[27:14];
      operand_a_basis <= basis_update[11:0];
      operand_b_coefficient <= error_value[13:0];
      operand_b_basis <= basis_update[23:12];
    end
  end

  // Partial products, signed high and unsigned low half
  logic signed [18:0] partial_a_high;
  logic signed [18:0] partial_a_low;
  logic signed [18:0] partial_b_high;
  logic signed [18:0] partial_b_low;

  always_ff @(posedge clk) begin
    if (partial_load) begin
      partial_a_high <= operand_a_basis * signed'(operand_a_coefficient[13:7]);
      partial_a_low <= operand_a_basis * signed'({1'b0, operand_a_coefficient[6:0]});
      partial_b_high <= operand_b_basis * signed'(operand_b_coefficient[13:7]);
      partial_b_low <= operand_b_basis * signed'({1'b0, operand_b_coefficient[6:0]});
    end
  end

  // Complex half
  logic signed [26:0] term_a_high;
  logic signed [26:0] term_a_low;
  logic signed [26:0] term_b_high;
  logic signed [26:0] term_b_low;
  logic signed [26:0] combined;
  logic signed [26:0] held_real;

  assign term_a_high = 27'(partial_a_high) <<< 7;
  assign term_a_low = 27'(partial_a_low);

  // B is negated as its inverse plus two, folded into the same adder
  assign term_b_high = combine_subtract ? ~(27'(partial_b_high) <<< 7) : 27'(partial_b_high) <<< 7;
  assign term_b_low = combine_subtract ? ~27'(partial_b_low) : 27'(partial_b_low);

  always_ff @(posedge clk) begin
    if (combine_load) begin
      combined <= term_a_high + term_a_low + term_b_high + term_b_low + (combine_subtract ? 27'sd2 : 27'sd0);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_real) begin
      held_real <= combined;
    end
  end

  assign product_real = held_real;
  assign product_imag = combined;

  // Accumulator update
  logic signed [19:0] update_step;
  logic signed [19:0] accumulator_selected;
  logic signed [20:0] accumulator_sum;
  logic signed [19:0] accumulator_saturated;

  assign update_step = 20'((28'(combined) + 28'sd128) >>> 8);
  assign accumulator_selected = accumulate_imag ? accumulator_imag : accumulator_real;
  assign accumulator_sum = 21'(accumulator_selected) + 21'(update_step);

  always_comb begin
    if (accumulator_sum > 21'sd524287) begin
      accumulator_saturated = 20'sd524287;
    end else if (accumulator_sum < -21'sd524288) begin
      accumulator_saturated = -20'sd524288;
    end else begin
      accumulator_saturated = accumulator_sum[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (adapt_load) begin
      accumulator_real <= shadow_real;
      accumulator_imag <= shadow_imag;
    end else if (accumulate_real) begin
      accumulator_real <= accumulator_saturated;
    end else if (accumulate_imag) begin
      accumulator_imag <= accumulator_saturated;
    end
  end

  assign accumulator = {accumulator_imag, accumulator_real};

  // Active coefficient, from the shadow set at a swap or a run start, else
  // from the accumulator that was updated in the cycle before
  logic from_shadow;

  assign from_shadow = swap | adapt_load;

  always_ff @(posedge clk) begin
    if (from_shadow || refresh_real) begin
      coefficient_real <= coefficient_of(from_shadow ? shadow_real : accumulator_real);
    end
    if (from_shadow || refresh_imag) begin
      coefficient_imag <= coefficient_of(from_shadow ? shadow_imag : accumulator_imag);
    end
  end

  // Shadow set
  always_ff @(posedge clk) begin
    if (shadow_write) begin
      shadow_real <= shadow_data[19:0];
      shadow_imag <= shadow_data[39:20];
    end
  end

  // One issue per cycle on the shared multipliers
  multiplier_issue_once : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    3'(issue_filter_real) + 3'(issue_filter_imag) + 3'(issue_update_real) + 3'(issue_update_imag) <= 3'd1);

endmodule
