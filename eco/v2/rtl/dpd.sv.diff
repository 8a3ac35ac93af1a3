--- rtl/dpd.sv
+++ rtl/dpd.sv
@@ -120,6 +120,7 @@
   logic        capture_done;
   logic [10:0] captured_length_minus_one;
   logic        adapt_busy;
+  logic        clip_sample;
   logic [4:0]  adapt_set;
   logic        slot_downlink;
   logic        slot_new_set;
@@ -272,7 +273,8 @@
     .store_access_write_data  (store_access_write_data),
     .store_access_done        (store_access_done),
     .store_access_read_data   (store_access_read_data),
-    .store_access_error       (store_access_error)
+    .store_access_error       (store_access_error),
+    .clip_sample              (clip_sample)
   );
 
   dpd_sequencer u_sequencer (
@@ -460,7 +462,8 @@
     .reference_data  (reference_data),
     .reference_valid (reference_valid),
     .error_valid     (error_valid),
-    .error_data      (error_data)
+    .error_data      (error_data),
+    .clip_sample     (clip_sample)
   );
 
 endmodule
