Release 1.1: a write to DROP_COUNT clears it, and a drop in the same core cycle counts as 1

--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -36,6 +36,7 @@
   output logic [1:0]  abort_slot,
   output logic [3:0]  done_clear,
   output logic [2:0]  error_clear,
+  output logic        drop_count_clear,
   output logic        arm_refused,
   output logic        abort_refused,
 
@@ -134,6 +135,7 @@
 
   assign done_clear = (register_access & write_q & (word == DONE)) ? data_q[3:0] : 4'd0;
   assign error_clear = (register_access & write_q & (word == ERROR)) ? data_q[2:0] : 3'd0;
+  assign drop_count_clear = register_access & write_q & (word == DROP_COUNT);
 
   // read data
   logic [31:0] register_data;
--- a/rtl/slot_tracker.sv
+++ b/rtl/slot_tracker.sv
@@ -39,6 +39,7 @@
   input  logic [1:0]  abort_slot,
   input  logic [3:0]  done_clear,
   input  logic [2:0]  error_clear,
+  input  logic        drop_count_clear,
   input  logic        arm_refused,
   input  logic        abort_refused,
 
@@ -260,9 +261,12 @@
     end
   end
 
+  // A drop in the cycle of a clear is counted after it, so no drop is lost.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       drop_count <= 16'd0;
+    end else if (drop_count_clear) begin
+      drop_count <= {15'd0, drop};
     end else if (drop && drop_count != 16'hffff) begin
       drop_count <= drop_count + 16'd1;
     end
--- a/rtl/summer_llr.sv
+++ b/rtl/summer_llr.sv
@@ -255,6 +255,7 @@
   logic [1:0]   abort_slot;
   logic [3:0]   done_clear;
   logic [2:0]   error_clear;
+  logic         drop_count_clear;
   logic         arm_refused;
   logic         abort_refused;
   logic         queue_valid;
@@ -297,6 +298,7 @@
     .abort_slot         (abort_slot),
     .done_clear         (done_clear),
     .error_clear        (error_clear),
+    .drop_count_clear   (drop_count_clear),
     .arm_refused        (arm_refused),
     .abort_refused      (abort_refused),
     .queue_valid        (queue_valid),
@@ -464,6 +466,7 @@
     .abort_slot    (abort_slot),
     .done_clear    (done_clear),
     .error_clear   (error_clear),
+    .drop_count_clear(drop_count_clear),
     .arm_refused   (arm_refused),
     .abort_refused (abort_refused),
     .access_request(access_request),
