Design review R27: the column step run, two and then three dies streaming one column at a time, with the stall count of each

--- a/tb/summer_llr_tb.sv
+++ b/tb/summer_llr_tb.sv
@@ -849,6 +849,68 @@
     if (permille < 1000) fail("ingress took fewer than 1000 beats per 1000 cycles");
   endtask
 
+  // Column step: every die streams the same column at the same time
+  //
+  // Each die sends ranks 0 to 2 of a column before its next column, and the
+  // dies take turns beat by beat, so every beat of a column goes to bank
+  // group c[0] and the other group has nothing to do. A column of D dies
+  // costs D first reads, which take the group for one cycle, and 2D
+  // read-modify-writes, which hold it for two. Only the hold of the last one
+  // overlaps the next column, which starts on the other group, so 3D beats
+  // take 5D - 1 core cycles: 1.5 a beat with two dies and 1.56 with three.
+  // Ingress brings a beat every 1.25 / 0.8889 = 1.406 core cycles, so the
+  // FIFO gains 0.044 or 0.068 beats a core cycle until it is full. in_ready
+  // must then fall, in about 6% or 10% of the ch_clk cycles. With
+  // +column_offset=1 die d runs d columns ahead, so the dies' beats spread
+  // over both groups, the busier taking 1.33 cycles a beat at worst, and
+  // ingress must not stall.
+
+  int column_offset = 0;
+  int step_cycles = 0;
+  int step_first_stall = 0;
+
+  always @(posedge ch_clk) if (window_open && test_name == "column_step") begin
+    step_cycles++;
+    if (in_valid === 1'b1 && in_ready !== 1'b1 && step_first_stall == 0) step_first_stall = step_cycles;
+  end
+
+  task automatic column_step_phase(int dies, output int stalls);
+    window_cycles = 0;
+    window_stalls = 0;
+    window_beats = 0;
+    step_cycles = 0;
+    step_first_stall = 0;
+    for (int d = 0; d < dies; d++) arm(d, 3, 16 + d);
+
+    // every beat queued at once, so in_valid stays high throughout
+    window_open = 1;
+    for (int c = 0; c < 128; c++)
+      for (int r = 0; r < 3; r++)
+        for (int d = 0; d < dies; d++) send(make_beat(d, r, (c + d * column_offset) % 128));
+    wait_ingress_idle();
+    window_open = 0;
+
+    wait_output_drained();
+    settle();
+    check_registers();
+    clear_done();
+    if (model.drop_count != 0) fail($sformatf("%0d beats dropped with %0d dies in column step", model.drop_count, dies));
+    note($sformatf("%0d dies, column offset %0d: %0d ch_clk cycles, %0d beats, %0d stall cycles, the first in cycle %0d",
+                   dies, column_offset, window_cycles, window_beats, window_stalls, step_first_stall));
+    $display("FIGURE column_step_%0d_dies_stall_cycles %0d", dies, window_stalls);
+    if (window_beats != 384 * dies) fail($sformatf("%0d beats taken with %0d dies, expected %0d", window_beats, dies, 384 * dies));
+    stalls = window_stalls;
+  endtask
+
+  task automatic test_column_step();
+    int stalls[2];
+    if ($value$plusargs("column_offset=%d", column_offset)) begin end
+    for (int d = 0; d < 3; d++) write_table(16 + d, random_table());
+    column_step_phase(2, stalls[0]);
+    column_step_phase(3, stalls[1]);
+    if (stalls[1] == 0) fail("in_ready never fell with three dies in column step");
+  endtask
+
   // Peak: ch_clk faster than core_clk keeps the FIFO full
 
   int peak_start_beat = 256;
@@ -3017,6 +3079,7 @@
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
+      "column_step": test_column_step();
       "peak": test_peak();
       "mapping": test_mapping();
       "backpressure": test_backpressure();
