--- rtl/dpd_registers.sv
+++ rtl/dpd_registers.sv
@@ -58,7 +58,9 @@
   output logic [31:0] store_access_write_data,
   input  logic        store_access_done,
   input  logic [31:0] store_access_read_data,
-  input  logic        store_access_error
+  input  logic        store_access_error,
+
+  input  logic        clip_sample
 );
 
   localparam logic [24:0] BASIS_SHIFT_RESET = {5'd19, 5'd4, 5'd19, 5'd19, 5'd4};
@@ -110,6 +112,7 @@
   logic [31:0] status_word;
   logic [31:0] adapt_config_word;
   logic [31:0] capture_config_word;
+  logic [7:0]  clip_count;
 
   assign status_word = {19'd0, active_set, 3'd0, slot_tx, adapt_busy, adapt_pending, capture_valid, capture_busy};
   assign adapt_config_word = {12'd0, adapt_passes_minus_one, 3'd0, adapt_set, 4'd0, adapt_step};
@@ -180,6 +183,66 @@
   assign store_access_dword = address[2:0];
   assign store_access_write_data = write_data;
 
+  // Version 2 words
+  // They are decoded from the request at every edge. An access executes in
+  // the cycle after the edge that captures its request, so in the executing
+  // cycle each word equals the decode of address, write and write_data and is
+  // ready at the start of the cycle.
+  logic id_word;
+  logic clip_word;
+  logic clear_word;
+
+  always_ff @(posedge clk) begin
+    id_word <= request_address == 14'd0;
+    clip_word <= request_address == 14'd8 && !request_write;
+    clear_word <= request_address == 14'd1 && request_write && request_write_data[2];
+  end
+
+  logic id_access;
+  logic clip_read;
+
+  assign id_access = executing & id_word;
+  assign clip_read = executing & clip_word;
+
+  // Response as version 1 gives it
+  logic [31:0] response_data_next;
+  logic        response_error_next;
+
+  always_comb begin
+    response_data_next = response_data;
+    response_error_next = response_error;
+    case (state)
+      EXECUTE: begin
+        if (!(select_snapshot && !write) && register_done) begin
+          response_data_next = register_data;
+          response_error_next = register_error;
+        end
+      end
+      CAPTURE_WAIT: begin
+        if (capture_read_done) begin
+          response_data_next = capture_read_data;
+          response_error_next = 1'b0;
+        end
+      end
+      STORE_WAIT: begin
+        if (store_access_done) begin
+          response_data_next = store_access_read_data;
+          response_error_next = store_access_error;
+        end
+      end
+      default: begin
+      end
+    endcase
+  end
+
+  // Version 2 terms, each an XOR on one bit of the response. Version 1 leaves
+  // 0 in the count bits and bit 9 of ID, 1 in bit 8 of ID and in the error of
+  // an access to 0x0020, so the XOR sets the count, gives ID version 0x02 and
+  // lets a read of CLIP_COUNT end with OKAY.
+  logic [7:0] clip_data;
+
+  assign clip_data = clip_read ? clip_count : 8'd0;
+
   // Handshake with the AXI domain
   assign busy = state != IDLE;
 
@@ -204,8 +267,6 @@
           end
           else if (register_done) begin
             ack <= 1'b1;
-            response_error <= register_error;
-            response_data <= register_data;
             state <= ACKNOWLEDGED;
           end
           else begin
@@ -216,8 +277,6 @@
         CAPTURE_WAIT: begin
           if (capture_read_done) begin
             ack <= 1'b1;
-            response_error <= 1'b0;
-            response_data <= capture_read_data;
             state <= ACKNOWLEDGED;
           end
         end
@@ -225,8 +284,6 @@
         STORE_WAIT: begin
           if (store_access_done) begin
             ack <= 1'b1;
-            response_error <= store_access_error;
-            response_data <= store_access_read_data;
             state <= ACKNOWLEDGED;
           end
         end
@@ -242,6 +299,8 @@
           state <= IDLE;
         end
       endcase
+      response_data <= response_data_next ^ {22'd0, id_access, id_access, clip_data};
+      response_error <= response_error_next ^ clip_read;
     end
   end
 
@@ -284,6 +343,30 @@
     end
   end
 
+  // Clip count, cleared by CONTROL.CLIP_CLEAR at the edge after the write
+  // executes, since the refusal of the write is known only in that cycle. A
+  // clear wins over a clipped sample at the same edge.
+  logic clip_clear;
+
+  always_ff @(posedge clk) begin
+    clip_clear <= ~reset & executing & clear_word & ~control_refused;
+  end
+
+  // The count's saturation is kept in a flag of its own, set as the count
+  // steps from 254 to 255, so that no step waits for a compare of the count.
+  logic clip_full;
+
+  always_ff @(posedge clk) begin
+    if (reset || clip_clear) begin
+      clip_count <= 8'd0;
+      clip_full <= 1'b0;
+    end
+    else if (clip_sample && !clip_full) begin
+      clip_count <= clip_count + 8'd1;
+      clip_full <= clip_count == 8'hfe;
+    end
+  end
+
   // Events, each held as a request level until the AXI domain takes it
   logic [5:0] event_pulse;
   logic [5:0] event_waiting;
