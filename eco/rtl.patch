--- a/rtl/ctu_reset_sync.sv
+++ b/rtl/ctu_reset_sync.sv
@@ -19,8 +19,11 @@
     sync_core <= sync_port;
   end
 
-  // Hand both resets to scan in test mode
-  assign port_rst_n = test_mode ? rst_n : sync_port;
+  // The ports are held in reset while either copy is low: from the edge that
+  // first clears them until the edge on which the core leaves reset, so that
+  // a reset sampled by a single edge still holds the ports through the core's
+  // reset. Hand both resets to scan in test mode.
+  assign port_rst_n = test_mode ? rst_n : (sync_port & sync_core);
   assign core_rst_n = test_mode ? rst_n : sync_core;
 
 endmodule
