// Two-flop synchronizer for an active-low reset pin, active-high output
module dpd_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], reset_n_in};
  end

  assign reset_out = ~stage[1];

endmodule
