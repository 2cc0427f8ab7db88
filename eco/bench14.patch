--- a/tb/summer_llr_tb.sv
+++ b/tb/summer_llr_tb.sv
@@ -1225,6 +1225,10 @@
   end
 `endif
 
+  // ch_clk's last rising edge, for the phase of a sweep step's pclk edge
+  realtime ch_edge_time = 0;
+  always @(posedge ch_clk) ch_edge_time = $realtime;
+
   // Before a write that may meet drops in flight
   function automatic void drop_race_begin();
 `ifndef BENCH_PORTS_ONLY
@@ -1323,13 +1327,28 @@
     for (int k = 0; k < 32; k++) begin
       int beats;
       real delay;
+      int waited;
+      int fifth;
       beats = k < 24 ? 1 : 16;
       delay = k < 24 ? k * core_period : (k - 22) * core_period;
       for (int i = 0; i < 2; i++) send(drop_beat());
       settle();
       start_count = model.drop_count;
       drop_race_begin();
-      @(posedge pclk);
+
+      // The clear leaves on a pclk edge and the drops on ch_clk edges. Where
+      // pclk is a whole number of core cycles (five at 800 ps), steps that
+      // start at one ch_clk phase put drops in only some core cycles around
+      // the clear. Step k therefore starts from a pclk edge in fifth k mod 5
+      // of the ch_clk period, so that the steps take every ch_clk phase that
+      // pclk offers.
+      waited = 0;
+      do begin
+        @(posedge pclk);
+        waited++;
+        fifth = int'($floor(($realtime - ch_edge_time) / ch_period * 5)) % 5;
+      end while (fifth != k % 5 && waited < 40);
+      if (fifth != k % 5) fail($sformatf("sweep step %0d found no pclk edge in fifth %0d of the ch_clk period", k, k % 5));
       fork
         begin
           #(delay);
