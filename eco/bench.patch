Release 1.1 bench: DROP_COUNT cleared by a write in the model and the checks, the drop_clear run (also at the end of errors), and a refused TABLE_HI word kept as a possible table value

--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -37,6 +37,7 @@
     logic [63:0] value;
     realtime start_time;
     realtime end_time;
+    bit uncertain;
   } table_write_t;
 
   // One codeword waiting to leave the block
@@ -285,6 +286,7 @@
       entry.value = {high, staging};
       entry.start_time = start_time;
       entry.end_time = 0;
+      entry.uncertain = 0;
       table_history[t].push_back(entry);
       while (table_history[t].size() > 16) void'(table_history[t].pop_front());
     endfunction
@@ -294,19 +296,28 @@
       table_known[t] = 1;
     endfunction
 
+    // A TABLE_HI write that ended with pslverr may still have landed whole,
+    // so its word stays in the history as a possible value next to the old one
+    function void table_write_refused(int t, realtime end_time);
+      table_history[t][$].end_time = end_time;
+      table_history[t][$].uncertain = 1;
+    endfunction
+
     // Values that table t may have held at some time in (from, to)
     function void table_candidates(int t, realtime from, realtime to, ref logic [63:0] result[$]);
       int last_before;
       result.delete();
       last_before = -1;
       foreach (table_history[t][i]) begin
-        if (table_history[t][i].end_time != 0 && table_history[t][i].end_time <= from)
+        if (table_history[t][i].end_time != 0 && table_history[t][i].end_time <= from &&
+            !table_history[t][i].uncertain)
           last_before = i;
       end
       if (last_before >= 0) result.push_back(table_history[t][last_before].value);
       foreach (table_history[t][i]) begin
         if (i > last_before && table_history[t][i].start_time < to &&
-            (table_history[t][i].end_time == 0 || table_history[t][i].end_time > from))
+            (table_history[t][i].end_time == 0 || table_history[t][i].end_time > from ||
+             table_history[t][i].uncertain))
           result.push_back(table_history[t][i].value);
       end
     endfunction
@@ -448,6 +459,7 @@
             end
             ADDR_IRQ_ENABLE: irq_enable = data[4:0];
             ADDR_ERROR: error_bits = error_bits & ~data[2:0];
+            ADDR_DROP_COUNT: drop_count = 0;
             default: begin
               if (word[11] && !word[2]) staging = data;
             end
--- a/tb/summer_llr_tb.sv
+++ b/tb/summer_llr_tb.sv
@@ -497,7 +497,7 @@
           apb_refused = 1;
           if (apb_kind == 2 && table_high && model.table_history[table_number].size() != 0 &&
               model.table_history[table_number][$].end_time == 0)
-            void'(model.table_history[table_number].pop_back());
+            model.table_write_refused(table_number, $realtime);
         end else if (apb_kind == 1) begin
           model.check_read(apb_address, apb_rdata, apb_error, apb_start_time, apb_end_time);
         end else begin
@@ -1168,6 +1168,249 @@
     wait_output_drained();
     settle();
     check_registers();
+
+    // DROP_COUNT clears, as in their own run
+    test_drop_clear();
+  endtask
+
+  // DROP_COUNT clears
+
+  // Beats off the beat grid (cause 1) or of rank 15 (cause 2 or 3) are
+  // dropped in any slot state
+  function automatic beat_t drop_beat();
+    beat_t b;
+    b = make_beat($urandom_range(3), $urandom_range(1) ? 15 : 0, $urandom_range(127));
+    if (b.rank == 0) b.column[3:0] = 4'($urandom_range(1, 15));
+    return b;
+  endfunction
+
+`ifndef BENCH_PORTS_ONLY
+  // DROP_COUNT clear against drops
+  //
+  // The ports do not show in which core cycle a DROP_COUNT write is carried
+  // out, so a clear that loses a drop of its own cycle reads as a clear one
+  // cycle later. This watch records the core cycles of the register block's
+  // DROP_COUNT writes and of the ingress check's drops, from drop_race_begin
+  // until the next one.
+  longint clear_watch_cycle = 0;
+  bit clear_watch_on = 0;
+  longint clear_watch_clears[$];
+  longint clear_watch_drops[$];
+
+  function automatic void clear_watch_start();
+    clear_watch_clears.delete();
+    clear_watch_drops.delete();
+    clear_watch_on = 1;
+  endfunction
+
+  always @(negedge dut.core_clock) begin : clear_watch
+    clear_watch_cycle++;
+    if (clear_watch_on && dut.core_reset_n === 1'b1) begin
+      if (dut.u_core_regs.register_access === 1'b1 && dut.u_core_regs.write_q === 1'b1 &&
+          dut.u_core_regs.word === ADDR_DROP_COUNT[10:2])
+        clear_watch_clears.push_back(clear_watch_cycle);
+      if (dut.drop === 1'b1) clear_watch_drops.push_back(clear_watch_cycle);
+    end
+  end
+`endif
+
+  // Before a write that may meet drops in flight
+  function automatic void drop_race_begin();
+`ifndef BENCH_PORTS_ONLY
+    clear_watch_start();
+`endif
+  endfunction
+
+  // Reads DROP_COUNT after a write that met the last `raced` drops, and puts
+  // the count into the model. At the ports a write that was carried out
+  // leaves 0 to `raced` of them counted. The core-side watch narrows this to
+  // the drops in or after the clear's own cycle.
+  task automatic check_raced_count(int start_count, int raced, bit refused, string what, output int count);
+    logic [31:0] data;
+    bit slave_error;
+    int low;
+    int high;
+    settle();
+    apb_access(0, ADDR_DROP_COUNT, 0, data, slave_error);
+    check_apb_timing(0, ADDR_DROP_COUNT, slave_error);
+    count = int'(data[15:0]);
+    if (slave_error) begin
+      fail($sformatf("%s: DROP_COUNT read ended with pslverr", what));
+      return;
+    end
+    low = refused ? start_count + raced : 0;
+    if (low > 65535) low = 65535;
+    high = refused ? low : raced;
+`ifndef BENCH_PORTS_ONLY
+    if (clear_watch_drops.size() != raced)
+      fail($sformatf("%s: %0d drops in the core, %0d sent", what, clear_watch_drops.size(), raced));
+    if (clear_watch_clears.size() != (refused ? 0 : 1))
+      fail($sformatf("%s: write %s, carried out %0d times in the core", what,
+                     refused ? "refused" : "accepted", clear_watch_clears.size()));
+    if (!refused && clear_watch_clears.size() != 0) begin
+      low = 0;
+      foreach (clear_watch_drops[i]) if (clear_watch_drops[i] >= clear_watch_clears[0]) low++;
+      high = low;
+    end
+`endif
+    if (data[31:16] != 0 || count < low || count > high) begin
+      fail($sformatf("%s: DROP_COUNT reads %0d, expected %s", what, data,
+                     low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)));
+      count = low;
+    end
+    model.drop_count = count;
+  endtask
+
+  task automatic test_drop_clear();
+    logic [31:0] data;
+    logic [31:0] values[4];
+    int start_count;
+    int count;
+    int number;
+    bit refused;
+    bit seen[2];
+    int offsets[int];
+    realtime fall_time;
+    string what;
+
+    // clears after some drops, whatever the data and paddr[1:0]
+    values = '{32'h0, 32'hFFFF_FFFF, 32'h0000_0001, $urandom};
+    foreach (values[k]) begin
+      for (int i = 0; i < 1 + 5 * k; i++) send(drop_beat());
+      settle();
+      check_registers();
+      write_reg(ADDR_DROP_COUNT + 12'(k), values[k]);
+      check_registers();
+    end
+
+    // a clear at 0, then counting on
+    write_reg(ADDR_DROP_COUNT, 32'h0);
+    read_reg(ADDR_DROP_COUNT, data);
+    for (int i = 0; i < 3; i++) send(drop_beat());
+    settle();
+    check_registers();
+
+    // saturation holds at 65,535, and a clear from there leaves 0
+    number = 65535 - model.drop_count + 3;
+    for (int i = 0; i < number; i++) send(drop_beat());
+    settle();
+    check_registers();
+    if (model.drop_count != 65535) fail($sformatf("model count %0d after %0d drops", model.drop_count, number));
+    write_reg(ADDR_DROP_COUNT, $urandom);
+    check_registers();
+    send(drop_beat());
+    settle();
+    check_registers();
+
+    // A clear against dropped beats, stepped one core cycle at a time. One
+    // beat is swept from well before the clear's cycle to well after it, and
+    // leaves a count of 0 when dropped first and 1 otherwise. A train of 16
+    // beats on consecutive ch_clk cycles is then swept over the clear, so that
+    // drops fall in the clear's cycle and next to it. Each step starts from a
+    // count of at least 2, so a clear that loses to a drop shows at the ports.
+    seen = '{0, 0};
+    for (int k = 0; k < 32; k++) begin
+      int beats;
+      real delay;
+      beats = k < 24 ? 1 : 16;
+      delay = k < 24 ? k * core_period : (k - 22) * core_period;
+      for (int i = 0; i < 2; i++) send(drop_beat());
+      settle();
+      start_count = model.drop_count;
+      drop_race_begin();
+      @(posedge pclk);
+      fork
+        begin
+          #(delay);
+          for (int i = 0; i < beats; i++) send(drop_beat());
+        end
+        reg_write(ADDR_DROP_COUNT, $urandom, refused);
+      join
+      what = $sformatf("DROP_COUNT clear against %0d drops at step %0d", beats, k);
+      if (refused) fail($sformatf("%s: write refused", what));
+      check_raced_count(start_count, beats, refused, what, count);
+      if (beats == 1 && count < 2) seen[count] = 1;
+`ifndef BENCH_PORTS_ONLY
+      if (clear_watch_clears.size() == 1) begin
+        foreach (clear_watch_drops[i]) begin
+          number = int'(clear_watch_drops[i] - clear_watch_clears[0]);
+          if (offsets.exists(number)) offsets[number]++;
+          else offsets[number] = 1;
+        end
+        if (model.verbose && beats == 1 && clear_watch_drops.size() == 1)
+          note($sformatf("%s: drop %0d core cycles after the clear, count %0d", what,
+                         clear_watch_drops[0] - clear_watch_clears[0], count));
+      end
+`endif
+    end
+    if (!seen[0] || !seen[1]) fail("the single drop was never seen on both sides of the clear");
+`ifndef BENCH_PORTS_ONLY
+    begin
+      string list;
+      list = "";
+      for (int o = -3; o <= 3; o++) list = {list, $sformatf(" %0d:%0d", o, offsets.exists(o) ? offsets[o] : 0)};
+      note($sformatf("drops at core cycles -3 to 3 from the clear (cycle:drops):%s", list));
+      for (int o = -2; o <= 2; o++)
+        if (!offsets.exists(o)) fail($sformatf("the sweep put no drop %0d core cycles from the clear", o));
+    end
+`endif
+
+    // A write while the core is in reset ends with pslverr and changes
+    // nothing. The reset clears the count anyway, so what can be seen is
+    // that the write is not carried out later: beats held at the port and
+    // dropped after the release all stay counted.
+    drop_race_begin();
+    core_rst_n = 0;
+    fall_time = $realtime;
+    flush_ingress();
+    model.core_reset();
+    llr_beat_index = 0;
+    for (int i = 0; i < 4; i++) send(drop_beat());
+    repeat (4) @(posedge pclk);
+    reg_write(ADDR_DROP_COUNT, $urandom, refused);
+    if (!refused) fail("DROP_COUNT write during core reset not refused");
+    reg_read(ADDR_DROP_COUNT, data, refused);
+    if (!refused) fail("DROP_COUNT read during core reset not refused");
+    reg_write(ADDR_DROP_COUNT, 32'h0, refused);
+    if (!refused) fail("DROP_COUNT write during core reset not refused");
+    if ($realtime < fall_time + 40.0) #(fall_time + 40.0 - $realtime);
+    core_rst_n = 1;
+    for (int i = 0; i < 6; i++) send(drop_beat(), 16);
+    read_after_core_reset(ADDR_SLOT_STATE, data);
+    check_raced_count(0, 10, 1, "DROP_COUNT writes during core reset", count);
+    check_registers();
+
+    // The release swept in 2 ns steps from two pclk cycles before the
+    // write's setup phase to past its end, so the write meets the core
+    // before, during and after its reset. A refused write leaves every drop
+    // counted, and one carried out clears the count.
+    for (int k = 0; k < 11; k++) begin
+      drop_race_begin();
+      core_rst_n = 0;
+      flush_ingress();
+      model.core_reset();
+      llr_beat_index = 0;
+      for (int i = 0; i < 3; i++) send(drop_beat());
+      #(40.0);
+      @(posedge pclk);
+      fork
+        begin
+          @(posedge pclk);
+          reg_write(ADDR_DROP_COUNT, $urandom, refused);
+        end
+        begin
+          #(2.0 * k);
+          core_rst_n = 1;
+          for (int i = 0; i < 3; i++) send(drop_beat(), 4);
+        end
+      join
+      what = $sformatf("DROP_COUNT write with the core reset released %0d ns into the sweep", 2 * k);
+      check_raced_count(0, 6, refused, what, count);
+      if (model.verbose) note($sformatf("%s: %s, count %0d", what, refused ? "refused" : "carried out", count));
+      check_registers();
+    end
+    write_reg(ADDR_ERROR, 32'h7);
+    check_registers();
   endtask
 
   // APB registers and tables
@@ -1201,7 +1444,13 @@
     read_reg(12'h011, data);
     write_reg(ADDR_IRQ_ENABLE, 32'h0);
 
-    // writes to read-only registers change nothing
+    // Writes to read-only registers change nothing, and a DROP_COUNT write
+    // clears it. Two beats to the idle slot 2 are dropped first, so that
+    // ERROR_TAG and DROP_COUNT hold something.
+    send(make_beat(2, 0, 6));
+    send(make_beat(2, 0, 7));
+    settle();
+    check_registers();
     write_reg(ADDR_SLOT_STATE, 32'hFFFF_FFFF);
     write_reg(ADDR_ERROR_TAG, 32'hFFFF_FFFF);
     write_reg(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
@@ -1718,8 +1967,15 @@
   task automatic table_write_with_reset(int t, bit high, logic [31:0] data, int edge_number,
                                         output bit slave_error, output realtime fall_time);
     logic [31:0] rdata;
+    bit refused;
     fork
-      apb_access(1, ADDR_TABLE + 12'(8 * t + 4 * high), data, rdata, slave_error);
+      // TABLE_HI goes through the model, which keeps a refused word as possible
+      if (high) begin
+        reg_write(ADDR_TABLE + 12'(8 * t + 4), data, refused);
+        slave_error = apb_error;
+      end else begin
+        apb_access(1, ADDR_TABLE + 12'(8 * t), data, rdata, slave_error);
+      end
       begin
         @(posedge apb_psel);
         repeat (edge_number + 1) @(negedge core_clk);
@@ -1805,12 +2061,13 @@
             if (fall_time > end_time) fail($sformatf("%s ended with pslverr before the reset fell", what));
             allowed.push_front(old_value);
           end
+          read_table(t);
           check_table_word(t, allowed, what, value);
-          if (value === new_value) begin
-            if (slave_error) begin
-              refused_landed++;
-              landed_edges = {landed_edges, $sformatf(" %0d", k)};
-            end
+
+          // a refused word that landed is pinned, so later checks expect it alone
+          if (value === new_value && slave_error) begin
+            refused_landed++;
+            landed_edges = {landed_edges, $sformatf(" %0d", k)};
             model.table_write_begin(t, new_value[63:32], start_time);
             model.table_write_end(t, end_time);
           end
@@ -2052,6 +2309,7 @@
       "waitvalid": test_waitvalid();
       "resets": test_resets();
       "errors": test_errors();
+      "drop_clear": test_drop_clear();
       "apb_table": test_apb_table();
       "table_reset": test_table_reset();
       "saturation": test_saturation();
@@ -2064,8 +2322,8 @@
 `ifndef BENCH_PORTS_ONLY
   // Update latency
   //
-  // This is the one part of the testbench that looks inside the design. It
-  // follows every beat from the core-side FIFO read to the write of its
+  // This is one of the two parts of the testbench that look inside the
+  // design. It follows every beat from the core-side FIFO read to the write of its
   // counts into the four banks of its group. Sign-off builds the bench with
   // BENCH_PORTS_ONLY, since its bench must work at the ports alone and also
   // runs on netlists.
@@ -2246,8 +2504,9 @@
     if ($value$plusargs("seed=%d", number)) seed = number;
     if ($value$plusargs("period_ns=%f", value)) core_period = value;
     if (test_name == "peak") ch_period = 0.5;
-    // resets ends with the table-write sweep of table_reset, about 65 us more
-    if (test_name == "resets") timeout_ns = 250000.0;
+    // resets ends with the table-write sweep of table_reset, about 65 us more,
+    // and errors with drop_clear, whose drops to saturation take about 82 us
+    if (test_name == "resets" || test_name == "errors" || test_name == "drop_clear") timeout_ns = 250000.0;
     if ($value$plusargs("ch_period_ns=%f", value)) ch_period = value;
     if ($value$plusargs("timeout_ns=%f", value)) timeout_ns = value;
     void'($urandom(seed));
