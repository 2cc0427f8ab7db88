--- a/tb/summer_llr_tb.sv
+++ b/tb/summer_llr_tb.sv
@@ -2890,6 +2890,13 @@
     wait_ingress_idle();
     scan_clock_on = 0;
     while (scan_clk !== 1'b0) #(1.0);
+
+    // The OCCs pass three or four PLL edges after test_mode rises, so a
+    // scan_en left high by the mission-mode wiggle would shift the chains on
+    // them and lose the state that the capture is to take. scan_en is
+    // lowered while test_mode is still 0, where it is ignored.
+    scan_wiggle = 0;
+    scan_en = 0;
     @(posedge core_clk);
     capture_session = 1;
     #(DRIVE);
