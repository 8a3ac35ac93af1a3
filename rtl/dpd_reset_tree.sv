// Pipelined fan-out of a synchronized reset, two register stages deep
module dpd_reset_tree #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in,
  output logic [COPIES-1:0] reset_out,
  output logic              reset_window
);

  logic root;

  always_ff @(posedge clk) begin
    root <= reset_in;
    reset_out <= {COPIES{root}};
  end

  // Starts one cycle before reset_out and ends with it, so a reader on the
  // half-rate clock sees it even when reset_out is high for a single cycle.
  always_ff @(posedge clk) begin
    reset_window <= reset_in | root;
  end

endmodule
