Release 1.3: a drop in the core cycle of an ERROR.drop clear loads ERROR_TAG with its own tag

--- a/rtl/slot_tracker.sv
+++ b/rtl/slot_tracker.sv
@@ -253,10 +253,12 @@
     end
   end
 
+  // A drop in the cycle of an ERROR.drop clear loads its tag, since the clear
+  // goes first and firmware has already read the old tag.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       error_tag <= 20'd0;
-    end else if (drop && !error[0]) begin
+    end else if (drop && (!error[0] || error_clear[0])) begin
       error_tag <= drop_tag;
     end
   end
