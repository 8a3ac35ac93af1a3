--- rtl/dpd_combiner.sv
+++ rtl/dpd_combiner.sv
@@ -29,7 +29,8 @@
   input  logic [31:0]          reference_data,
   input  logic                 reference_valid,
   output logic                 error_valid,
-  output logic [27:0]          error_data
+  output logic [27:0]          error_data,
+  output logic                 clip_sample
 );
 
   localparam int BRANCHES = 5;
@@ -243,6 +244,22 @@
     end
   end
 
+  // Clip flag of the transmit sample in late. It is kept on the ungated clock
+  // and cleared between samples, so that it is high exactly in the cycle before
+  // the sample is loaded into tx_out_data. A sample that meets a reset never
+  // leaves, so the flag drops with the reset, however short.
+  function automatic logic clipped(input logic signed [22:0] value);
+    return value[22:15] != 8'h00 && value[22:15] != 8'hff;
+  endfunction
+
+  logic late_clipped;
+
+  always_ff @(posedge clk) begin
+    late_clipped <= ~reset & total_valid & ~total_replay & (clipped(total_real) | clipped(total_imag));
+  end
+
+  assign clip_sample = late_clipped;
+
   // Error rounding
   function automatic logic [13:0] round_error(input logic signed [15:0] shifted);
     logic signed [16:0] rounded;
