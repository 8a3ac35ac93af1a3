// Five branch rows of TAPS tap cells and the branch delay lines.
// A row issues the filter halves of a sample in the two cycles after its basis
// value arrives, and in adaptation the update halves of the sample two places
// earlier in the two cycles after that sample's error arrives. One sample thus
// takes four cycles, and the loop from filter operands to new coefficient 16.
// The row control is kept once per row and drives every cell of the row.
module dpd_tap_array #(
  parameter int TAPS = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 adapt_mode,
  input  logic                 adapt_abandon,
  input  logic                 set_word_valid,
  input  logic                 set_word_high,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]         set_word_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 adapt_load,
  input  logic                 clear_delay,
  output logic [TAPS*5*40-1:0] accumulators,
  output logic                 busy,
  input  logic [119:0]         basis_data,
  input  logic [4:0]           basis_valid,
  input  logic [4:0]           basis_advance,
  input  logic [4:0]           basis_tag,
  input  logic                 basis_replay,
  input  logic                 datapath_wake,
  input  logic                 error_valid,
  input  logic [27:0]          error_data,
  output logic [TAPS*5*54-1:0] product_data,
  output logic                 product_valid,
  output logic                 product_replay,
  output logic                 product_tag
);

  localparam int BRANCHES = 5;

  // Cycles the gate stays open after the last wake. It covers a sample from
  // its wake to its last flag in the array (14 cycles) and a clear_delay that
  // comes after the end of adaptation.
  localparam int HOLD = 27;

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

  // Row control and error copies
  logic [BRANCHES-1:0]      operand_filter_real;
  logic [BRANCHES-1:0]      operand_filter_imag;
  logic [BRANCHES-1:0]      operand_update_real;
  logic [BRANCHES-1:0]      operand_update_imag;
  logic [BRANCHES-1:0]      partial_filter_real;
  logic [BRANCHES-1:0]      partial_filter_imag;
  logic [BRANCHES-1:0]      partial_update_real;
  logic [BRANCHES-1:0]      partial_update_imag;
  logic [BRANCHES-1:0]      combined_filter_real;
  logic [BRANCHES-1:0]      combined_filter_imag;
  logic [BRANCHES-1:0]      combined_update_real;
  logic [BRANCHES-1:0]      combined_update_imag;
  logic [BRANCHES-1:0]      refresh_real;
  logic [BRANCHES-1:0]      refresh_imag;
  logic [BRANCHES-1:0]      error_row_valid;
  logic [BRANCHES-1:0][27:0] error_row;

  // Filter sample kind per stage
  logic operand_replay;
  logic operand_tag;
  logic partial_replay;
  logic partial_tag;
  logic combined_replay;
  logic combined_tag;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      operand_replay <= 1'b0;
      operand_tag <= 1'b0;
      partial_replay <= 1'b0;
      partial_tag <= 1'b0;
      combined_replay <= 1'b0;
      combined_tag <= 1'b0;
    end else begin
      if (basis_valid[0]) begin
        operand_replay <= basis_replay;
        operand_tag <= basis_tag[0];
      end
      partial_replay <= operand_replay;
      partial_tag <= operand_tag;
      combined_replay <= partial_replay;
      combined_tag <= partial_tag;
    end
  end

  logic [BRANCHES-1:0] issue_filter_real;
  logic [BRANCHES-1:0] issue_filter_imag;
  logic [BRANCHES-1:0] issue_update_real;
  logic [BRANCHES-1:0] issue_update_imag;
  logic [BRANCHES-1:0] swap;
  logic [BRANCHES-1:0] accumulate_real;
  logic [BRANCHES-1:0] accumulate_imag;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_row_control
    assign issue_filter_real[b] = basis_valid[b];
    assign issue_filter_imag[b] = operand_filter_real[b];
    assign issue_update_real[b] = error_row_valid[b];
    assign issue_update_imag[b] = operand_update_real[b];
    assign swap[b] = basis_advance[b] & basis_tag[b];
    assign accumulate_real[b] = combined_update_real[b] & ~adapt_abandon;
    assign accumulate_imag[b] = combined_update_imag[b] & ~adapt_abandon;

    // An abandon drops every replay sample and every update in flight
    always_ff @(posedge gated_clk) begin
      if (reset) begin
        operand_filter_real[b] <= 1'b0;
        operand_filter_imag[b] <= 1'b0;
        operand_update_real[b] <= 1'b0;
        operand_update_imag[b] <= 1'b0;
        partial_filter_real[b] <= 1'b0;
        partial_filter_imag[b] <= 1'b0;
        partial_update_real[b] <= 1'b0;
        partial_update_imag[b] <= 1'b0;
        combined_filter_real[b] <= 1'b0;
        combined_filter_imag[b] <= 1'b0;
        combined_update_real[b] <= 1'b0;
        combined_update_imag[b] <= 1'b0;
        refresh_real[b] <= 1'b0;
        refresh_imag[b] <= 1'b0;
        error_row_valid[b] <= 1'b0;
      end else begin
        operand_filter_real[b] <= issue_filter_real[b] & ~(basis_replay & adapt_abandon);
        operand_filter_imag[b] <= issue_filter_imag[b] & ~(operand_replay & adapt_abandon);
        operand_update_real[b] <= issue_update_real[b] & ~adapt_abandon;
        operand_update_imag[b] <= issue_update_imag[b] & ~adapt_abandon;

        partial_filter_real[b] <= operand_filter_real[b] & ~(operand_replay & adapt_abandon);
        partial_filter_imag[b] <= operand_filter_imag[b] & ~(operand_replay & adapt_abandon);
        partial_update_real[b] <= operand_update_real[b] & ~adapt_abandon;
        partial_update_imag[b] <= operand_update_imag[b] & ~adapt_abandon;

        combined_filter_real[b] <= partial_filter_real[b] & ~(partial_replay & adapt_abandon);
        combined_filter_imag[b] <= partial_filter_imag[b] & ~(partial_replay & adapt_abandon);
        combined_update_real[b] <= partial_update_real[b] & ~adapt_abandon;
        combined_update_imag[b] <= partial_update_imag[b] & ~adapt_abandon;

        refresh_real[b] <= accumulate_real[b];
        refresh_imag[b] <= accumulate_imag[b];
        error_row_valid[b] <= error_valid & ~adapt_abandon;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (error_valid) begin
        error_row[b] <= error_data;
      end
    end
  end

  // The update of sample m reads the place two behind its tap, which holds
  // the right value only after samples m + 1 and m + 2 have shifted the line.
  // The last two samples of a pass have no followers, so in adaptation the
  // line is shifted on the four-cycle grid up to twice more after the last
  // real arrival (a shift that meets a real arrival is that arrival).
  logic [3:0]          arrival_age;
  logic [3:0]          first_shift_age;
  logic [BRANCHES-1:0] extra_shift;
  logic [BRANCHES-1:0] line_shift;
  logic                replay_arrival;
  logic                first_extra_shift;

  assign replay_arrival = basis_advance[0] & adapt_mode;
  assign first_extra_shift = extra_shift[0] & ~basis_advance[0] & arrival_age[3];
  assign line_shift = basis_advance | extra_shift;

  always_ff @(posedge gated_clk) begin
    if (reset || adapt_abandon || clear_delay) begin
      arrival_age <= '0;
      first_shift_age <= '0;
      extra_shift <= '0;
    end else begin
      arrival_age <= {arrival_age[2:0], replay_arrival};
      first_shift_age <= {first_shift_age[2:0], first_extra_shift};
      extra_shift <= {BRANCHES{arrival_age[2] | first_shift_age[2]}};
    end
  end

  // The first place of each line is the basis output register, which is
  // never cleared. After a clear the row shifts in zero in its place until the
  // next sample has arrived there.
  logic [BRANCHES-1:0]                 head_cleared;
  logic [BRANCHES-1:0][23:0]           line_tail;
  logic [BRANCHES-1:0][TAPS-1:0][23:0] line_slot;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_line_end
    always_ff @(posedge gated_clk) begin
      if (reset || clear_delay) begin
        head_cleared[b] <= 1'b1;
        line_tail[b] <= '0;
      end else if (line_shift[b]) begin
        head_cleared[b] <= 1'b0;
        line_tail[b] <= line_slot[b][TAPS-1];
      end
    end
  end

  // Cells
  for (genvar b = 0; b < BRANCHES; b++) begin : g_row
    for (genvar t = 0; t < TAPS; t++) begin : g_cell
      localparam int INDEX = b * TAPS + t;
      localparam int WORD = INDEX / 6;
      localparam int FIELD = 256 * (WORD % 2) + 40 * (INDEX % 6);

      logic [23:0] line_in;
      logic [23:0] basis_in;
      logic [23:0] basis_update;
      logic        shadow_write;

      if (t == 0) begin : g_first
        assign basis_in = basis_data[24*b +: 24];
        assign line_in = head_cleared[b] ? 24'd0 : basis_data[24*b +: 24];
      end else begin : g_next
        assign basis_in = line_slot[b][t-1];
        assign line_in = line_slot[b][t-1];
      end

      if (t + 1 < TAPS) begin : g_update_from_cell
        assign basis_update = line_slot[b][t+1];
      end else begin : g_update_from_tail
        assign basis_update = line_tail[b];
      end

      assign shadow_write = set_word_valid & (set_word_high == (WORD >= 2));

      dpd_tap u_tap (
        .clk               (gated_clk),
        .reset             (reset),
        .issue_filter_real (issue_filter_real[b]),
        .issue_filter_imag (issue_filter_imag[b]),
        .issue_update_real (issue_update_real[b]),
        .issue_update_imag (issue_update_imag[b]),
        .swap              (swap[b]),
        .partial_load      (operand_filter_real[b] | operand_filter_imag[b] | operand_update_real[b] | operand_update_imag[b]),
        .combine_load      (partial_filter_real[b] | partial_filter_imag[b] | partial_update_real[b] | partial_update_imag[b]),
        .combine_subtract  (partial_filter_real[b] | partial_update_imag[b]),
        .hold_real         (combined_filter_real[b]),
        .accumulate_real   (accumulate_real[b]),
        .accumulate_imag   (accumulate_imag[b]),
        .refresh_real      (refresh_real[b] & ~adapt_abandon),
        .refresh_imag      (refresh_imag[b] & ~adapt_abandon),
        .adapt_load        (adapt_load),
        .shadow_write      (shadow_write),
        .shadow_data       (set_word_data[FIELD +: 40]),
        .line_shift        (line_shift[b]),
        .line_clear        (reset | clear_delay),
        .line_in           (line_in),
        .basis_in          (basis_in),
        .basis_update      (basis_update),
        .error_value       (error_row[b]),
        .basis_out         (line_slot[b][t]),
        .product_real      (product_data[54*INDEX +: 27]),
        .product_imag      (product_data[54*INDEX + 27 +: 27]),
        .accumulator       (accumulators[40*INDEX +: 40])
      );
    end
  end

  // Row 0 stands for every row
  assign product_valid = combined_filter_imag[0];
  assign product_replay = combined_replay;
  assign product_tag = combined_tag;

  assign busy = |{operand_filter_real, operand_filter_imag, operand_update_real, operand_update_imag,
                  partial_filter_real, partial_filter_imag, partial_update_real, partial_update_imag,
                  combined_filter_real, combined_filter_imag, combined_update_real, combined_update_imag,
                  refresh_real, refresh_imag, error_row_valid, arrival_age, first_shift_age, extra_shift};

  // Within a pass the replay pairs must follow each other at exactly four
  // cycles. Any other gap lets an update meet a filter half, or lets it be
  // seen by a sample other than m + 4 onwards.
  logic       replay_issue;
  logic       replay_seen;
  logic [2:0] replay_gap;

  assign replay_issue = basis_valid[0] & basis_replay;

  always_ff @(posedge clk) begin
    if (reset || clear_delay) begin
      replay_seen <= 1'b0;
    end else if (replay_issue) begin
      replay_seen <= 1'b1;
    end
    if (replay_issue) begin
      replay_gap <= 3'd0;
    end else if (replay_gap != 3'd7) begin
      replay_gap <= replay_gap + 3'd1;
    end
  end

  replay_cadence : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(replay_issue && replay_seen) || replay_gap == 3'd3);

  // Loads and clears need the gate open
  gate_open_for_loads : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(set_word_valid || adapt_load || clear_delay || busy) || gate_on);

endmodule
