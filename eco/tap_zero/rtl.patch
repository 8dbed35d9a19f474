--- a/rtl/merseburg_eqt.sv
+++ b/rtl/merseburg_eqt.sv
@@ -399,6 +399,13 @@
     .read_valid         (cache_read_valid)
   );
 
+  // TAP PUSH
+  // tap_push holds the last tap set it read; the port shows it only while tap_valid is high,
+  // and reads zero in every other cycle.
+  logic [159:0] tap_data_held;
+
+  assign tap_data = tap_data_held & {160{tap_valid}};
+
   tap_push u_tap_push (
     .clk              (core_clk),
     .rst_n            (core_rst_sync_n),
@@ -414,7 +421,7 @@
     .tap_valid        (tap_valid),
     .tap_ready        (tap_ready),
     .tap_onu          (tap_onu),
-    .tap_data         (tap_data),
+    .tap_data         (tap_data_held),
     .tap_late         (tap_late)
   );
 
