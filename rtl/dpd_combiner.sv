// Adder tree over the tap products, output path and error path.
// The tree sums the cells row by row, then the rows into two partial sums,
// and its last stage adds a constant that holds both the rounding of S and,
// in transmit, the LO-leakage offset. In adaptation the same stage subtracts
// the tree from the reference instead, so the error needs only a step shift,
// a rounding and a saturation after it.
module dpd_combiner #(
  parameter int TAPS = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 adapt_mode,
  input  logic                 adapt_abandon,
  input  logic [3:0]           adapt_step,
  input  logic                 set_word_valid,
  input  logic                 set_word_high,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]         set_word_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          tx_out_data,
  output logic                 tx_out_valid,
  output logic                 busy,
  input  logic [TAPS*5*54-1:0] product_data,
  input  logic                 product_valid,
  input  logic                 product_replay,
  input  logic                 product_tag,
  input  logic                 datapath_wake,
  input  logic [31:0]          reference_data,
  input  logic                 reference_valid,
  output logic                 error_valid,
  output logic [27:0]          error_data
);

  localparam int BRANCHES = 5;

  // Cycles the gate stays open after the last wake. A transmit sample needs
  // the gated clock until its output stage clears, 18 cycles after its wake.
  localparam int HOLD = 18;

  // Clock gate
  logic       gate_on;
  logic [4:0] hold_count;
  logic       wake;
  logic       gated_clk;

  assign wake = datapath_wake | adapt_mode;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= '0;
      gate_on <= 1'b0;
    end else begin
      if (wake) begin
        hold_count <= 5'(HOLD);
      end else if (hold_count != 5'd0) begin
        hold_count <= hold_count - 5'd1;
      end
      gate_on <= wake | (hold_count > 5'd1);
    end
  end

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_on | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LO-leakage offset
  logic [31:0] shadow_offset;
  logic [31:0] active_offset;

  always_ff @(posedge gated_clk) begin
    if (set_word_valid && set_word_high) begin
      shadow_offset <= set_word_data[287:256];
    end
  end

  // Reference queue, four entries
  logic [3:0][31:0] reference_queue;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;
  logic             queue_pop;

  always_ff @(posedge gated_clk) begin
    if (reference_valid) begin
      reference_queue[queue_write] <= reference_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset || adapt_abandon) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (reference_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(reference_valid) - 3'(queue_pop);
    end
  end

  // Row sums
  logic [BRANCHES-1:0][28:0] row_real;
  logic [BRANCHES-1:0][28:0] row_imag;
  logic                      row_valid;
  logic                      row_replay;
  logic                      row_tag;

  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      for (int b = 0; b < BRANCHES; b++) begin
        logic signed [28:0] sum_real;
        logic signed [28:0] sum_imag;
        sum_real = '0;
        sum_imag = '0;
        for (int t = 0; t < TAPS; t++) begin
          sum_real = sum_real + 29'(signed'(product_data[54*(b*TAPS+t) +: 27]));
          sum_imag = sum_imag + 29'(signed'(product_data[54*(b*TAPS+t) + 27 +: 27]));
        end
        row_real[b] <= sum_real;
        row_imag[b] <= sum_imag;
      end
    end
  end

  // Two partial sums
  logic signed [30:0] partial_real_first;
  logic signed [30:0] partial_real_second;
  logic signed [30:0] partial_imag_first;
  logic signed [30:0] partial_imag_second;
  logic               partial_valid;
  logic               partial_replay;
  logic               partial_tag;

  always_ff @(posedge gated_clk) begin
    if (row_valid) begin
      partial_real_first <= 31'(signed'(row_real[0])) + 31'(signed'(row_real[1])) + 31'(signed'(row_real[2]));
      partial_real_second <= 31'(signed'(row_real[3])) + 31'(signed'(row_real[4]));
      partial_imag_first <= 31'(signed'(row_imag[0])) + 31'(signed'(row_imag[1])) + 31'(signed'(row_imag[2]));
      partial_imag_second <= 31'(signed'(row_imag[3])) + 31'(signed'(row_imag[4]));
    end
  end

  // Final sum, T = S + 256 lo + 128 in transmit and 256 z + 127 - S in adaptation
  logic        [31:0] offset_now;
  logic        [31:0] reference_now;
  logic signed [30:0] constant_real;
  logic signed [30:0] constant_imag;
  logic signed [30:0] first_real;
  logic signed [30:0] second_real;
  logic signed [30:0] first_imag;
  logic signed [30:0] second_imag;
  logic signed [30:0] sum_real;
  logic signed [30:0] sum_imag;
  logic signed [22:0] total_real;
  logic signed [22:0] total_imag;
  logic               total_valid;
  logic               total_replay;

  assign offset_now = partial_tag ? shadow_offset : active_offset;
  assign reference_now = reference_queue[queue_read];
  assign queue_pop = partial_valid & partial_replay & ~adapt_abandon;

  // Subtracting S costs two inversions and a 2 in the constant (127 + 2 = 129)
  always_comb begin
    if (partial_replay) begin
      constant_real = 31'(signed'({reference_now[31:16], 8'd129}));
      constant_imag = 31'(signed'({reference_now[15:0], 8'd129}));
      first_real = ~partial_real_first;
      second_real = ~partial_real_second;
      first_imag = ~partial_imag_first;
      second_imag = ~partial_imag_second;
    end else begin
      constant_real = 31'(signed'({offset_now[31:16], 8'd128}));
      constant_imag = 31'(signed'({offset_now[15:0], 8'd128}));
      first_real = partial_real_first;
      second_real = partial_real_second;
      first_imag = partial_imag_first;
      second_imag = partial_imag_second;
    end
  end

  assign sum_real = first_real + second_real + constant_real;
  assign sum_imag = first_imag + second_imag + constant_imag;

  // Only T >>> 8 is used, the low byte matters through its carry alone
  always_ff @(posedge gated_clk) begin
    if (partial_valid) begin
      total_real <= 23'(sum_real >>> 8);
      total_imag <= 23'(sum_imag >>> 8);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (partial_valid && !partial_replay && partial_tag) begin
      active_offset <= shadow_offset;
    end
  end

  // Output saturation or error step shift
  function automatic logic [15:0] saturate_output(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'h7fff;
    end
    if (value < -23'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // The shifted error (2e) >>> k is kept to 16 bits. The rounding and the
  // 14-bit saturation after it give the same result as from the full width.
  function automatic logic [15:0] shift_error(input logic signed [22:0] error, input logic [3:0] step);
    logic signed [23:0] shifted;
    shifted = signed'({error, 1'b0}) >>> step;
    if (shifted > 24'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -24'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  logic [31:0] late;
  logic        late_valid;
  logic        late_replay;

  always_ff @(posedge gated_clk) begin
    if (total_valid) begin
      if (total_replay) begin
        late <= {shift_error(total_real, adapt_step), shift_error(total_imag, adapt_step)};
      end else begin
        late <= {saturate_output(total_real), saturate_output(total_imag)};
      end
    end
  end

  // Error rounding
  function automatic logic [13:0] round_error(input logic signed [15:0] shifted);
    logic signed [16:0] rounded;
    rounded = (17'(shifted) + 17'sd1) >>> 1;
    if (rounded > 17'sd8191) begin
      return 14'h1fff;
    end
    if (rounded < -17'sd8192) begin
      return 14'h2000;
    end
    return rounded[13:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    if (late_valid && late_replay) begin
      error_data <= {round_error(late[15:0]), round_error(late[31:16])};
    end
  end

  // Output register on the ungated clock
  always_ff @(posedge clk) begin
    if (late_valid && !late_replay) begin
      tx_out_data <= late;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_out_valid <= 1'b0;
    end else begin
      tx_out_valid <= late_valid & ~late_replay;
    end
  end

  // Stage flags
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      row_replay <= 1'b0;
      row_tag <= 1'b0;
      partial_valid <= 1'b0;
      partial_replay <= 1'b0;
      partial_tag <= 1'b0;
      total_valid <= 1'b0;
      total_replay <= 1'b0;
      late_valid <= 1'b0;
      late_replay <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      row_valid <= product_valid & ~(product_replay & adapt_abandon);
      row_replay <= product_replay;
      row_tag <= product_tag;
      partial_valid <= row_valid & ~(row_replay & adapt_abandon);
      partial_replay <= row_replay;
      partial_tag <= row_tag;
      total_valid <= partial_valid & ~(partial_replay & adapt_abandon);
      total_replay <= partial_replay;
      late_valid <= total_valid & ~(total_replay & adapt_abandon);
      late_replay <= total_replay;
      error_valid <= late_valid & late_replay & ~adapt_abandon;
    end
  end

  assign busy = row_valid | partial_valid | total_valid | late_valid | error_valid | tx_out_valid | (queue_count != 3'd0);

  queue_never_empty_on_read : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !queue_pop || queue_count != 3'd0);

  queue_never_overflows : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !reference_valid || queue_count != 3'd4);

  gate_open_for_loads : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(set_word_valid || busy) || gate_on);

endmodule
