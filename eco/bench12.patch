Release 1.1 bench: the drop_saturate_clear run, a DROP_COUNT clear against a drop one core cycle before, in and after the clear's cycle, each from a count of 65,535

--- a/tb/summer_llr_tb.sv
+++ b/tb/summer_llr_tb.sv
@@ -1413,6 +1413,235 @@
     check_registers();
   endtask
 
+  // DROP_COUNT clear against a drop at saturation
+
+  // The ports do not show the core cycle of a clear, so each race at
+  // saturation repeats a race first run at a low count. Every race starts
+  // on a pclk edge whose phase against core_clk and ch_clk is that of a
+  // given edge after the race origin. These phases recur every
+  // race_repeat_ps, so a repeated race meets the same core cycles.
+  localparam int NO_OFFSET = 1000;
+
+  typedef struct {
+    int phase;
+    int lag;
+    beat_t beat;
+    int count;
+    int offset;
+  } clear_race_t;
+
+  longint race_origin_ps = 0;
+  longint race_pclk_ps = 0;
+  longint race_repeat_ps = 0;
+
+  function automatic longint to_ps(realtime value);
+    return longint'(value * 1000.0);
+  endfunction
+
+  function automatic longint common_period(longint a, longint b);
+    longint x;
+    longint y;
+    longint rest;
+    x = a;
+    y = b;
+    while (y != 0) begin
+      rest = x % y;
+      x = y;
+      y = rest;
+    end
+    return a / x * b;
+  endfunction
+
+  // Periods as the simulator rounds them
+  task automatic start_race_clock();
+    realtime start;
+    longint core_ps;
+    longint ch_ps;
+    @(posedge core_clk) start = $realtime;
+    @(posedge core_clk) core_ps = to_ps($realtime - start);
+    @(posedge ch_clk) start = $realtime;
+    @(posedge ch_clk) ch_ps = to_ps($realtime - start);
+    @(posedge pclk) start = $realtime;
+    @(posedge pclk) race_pclk_ps = to_ps($realtime - start);
+    race_origin_ps = to_ps($realtime);
+    race_repeat_ps = common_period(common_period(core_ps, ch_ps), race_pclk_ps);
+    note($sformatf("clock periods %0d, %0d and %0d ps repeat together every %0d ps", core_ps, ch_ps,
+                   race_pclk_ps, race_repeat_ps));
+    if (race_repeat_ps > 64'd10_000_000) fail("clock periods do not repeat together within 10 us");
+  endtask
+
+  // Waits for the next pclk edge in the phase of the edge `phase` pclk
+  // cycles after the race origin
+  task automatic wait_race_phase(int phase);
+    longint reference_ps;
+    longint now_ps;
+    longint target_ps;
+    reference_ps = race_origin_ps + phase * race_pclk_ps;
+    now_ps = to_ps($realtime);
+    target_ps = reference_ps;
+    if (now_ps + 2 * race_pclk_ps > reference_ps)
+      target_ps += ((now_ps + 2 * race_pclk_ps - reference_ps) / race_repeat_ps + 1) * race_repeat_ps;
+    #((target_ps - now_ps - race_pclk_ps / 4) / 1000.0);
+    @(posedge pclk);
+    if (to_ps($realtime) != target_ps)
+      fail($sformatf("race edge at %0d ps, expected %0d ps", to_ps($realtime), target_ps));
+  endtask
+
+  // One DROP_COUNT write against one dropped beat, which leaves the bench
+  // `lag` ch_clk cycles after the pclk edge of `phase`. The write starts on
+  // the next pclk edge. Gives the count read back and the drop's core cycle
+  // less the clear's (NO_OFFSET when the core is not watched).
+  task automatic saturate_race(int phase, int lag, beat_t b, string what, output int count, output int offset);
+    bit refused;
+    int start_count;
+    settle();
+    start_count = model.drop_count;
+    drop_race_begin();
+    wait_race_phase(phase);
+    fork
+      begin
+        repeat (lag) @(negedge ch_clk);
+        send(b);
+      end
+      reg_write(ADDR_DROP_COUNT, $urandom, refused);
+    join
+    if (refused) fail($sformatf("%s: write refused", what));
+    check_raced_count(start_count, 1, refused, what, count);
+    offset = NO_OFFSET;
+`ifndef BENCH_PORTS_ONLY
+    if (clear_watch_clears.size() == 1 && clear_watch_drops.size() == 1)
+      offset = int'(clear_watch_drops[0] - clear_watch_clears[0]);
+`endif
+  endtask
+
+  // Dropped beats back to back, then DROP_COUNT against `expected`
+  task automatic send_drops(int number, int expected, string what);
+    logic [31:0] data;
+    for (int i = 0; i < number; i++) send(drop_beat());
+    settle();
+    read_reg(ADDR_DROP_COUNT, data);
+    if (data !== 32'(expected) || model.drop_count != expected)
+      fail($sformatf("%s: DROP_COUNT reads %0d, model %0d, expected %0d", what, data, model.drop_count, expected));
+  endtask
+
+  task automatic test_drop_saturate_clear();
+    clear_race_t races[$];
+    clear_race_t race;
+    clear_race_t chosen[3];
+    bit found[3];
+    string names[3];
+    int targets[3];
+    int expected[3];
+    int phases;
+    int first_counted;
+    int previous;
+    int count;
+    int offset;
+    int failures;
+    realtime start;
+    string what;
+
+    // drop's core cycle less the clear's, and the count the clear leaves
+    names = '{"clear one core cycle after the drop", "clear in the drop's core cycle",
+              "clear one core cycle before the drop"};
+    targets = '{-1, 0, 1};
+    expected = '{0, 1, 1};
+    found = '{0, 0, 0};
+
+    start_race_clock();
+
+    // Races at a low count, each from a count of at least 2. The drop is
+    // swept one ch_clk cycle at a time from well before the clear, and
+    // further phases are tried, from three lags before the first counted
+    // drop, until a drop has come in each of the three core cycles around a
+    // clear. At the ports alone only phase 0 is swept, and its first counted
+    // drop stands for the clear's own cycle.
+    phases = 1;
+`ifndef BENCH_PORTS_ONLY
+    phases = 24;
+`endif
+    first_counted = -1;
+    for (int phase = 0; phase < phases && !(found[0] && found[1] && found[2]); phase++) begin
+      previous = 0;
+      for (int lag = phase == 0 || first_counted < 3 ? 0 : first_counted - 3; lag < 20; lag++) begin
+        for (int i = 0; i < 2; i++) send(drop_beat());
+        race.phase = phase;
+        race.lag = lag;
+        race.beat = drop_beat();
+        what = $sformatf("DROP_COUNT clear against a drop at phase %0d, lag %0d", phase, lag);
+        saturate_race(race.phase, race.lag, race.beat, what, race.count, race.offset);
+        races.push_back(race);
+        if (model.verbose) note($sformatf("%s: count %0d, offset %0d", what, race.count, race.offset));
+        if (race.count < previous) fail($sformatf("%s: a later drop was cleared", what));
+        previous = race.count;
+        if (phase == 0 && race.count == 1 && first_counted < 0) first_counted = lag;
+        for (int t = 0; t < 3; t++) begin
+          if (!found[t] && race.offset == targets[t]) begin
+            found[t] = 1;
+            chosen[t] = race;
+          end
+        end
+        if (race.offset != NO_OFFSET ? race.offset > 1 || (found[0] && found[1] && found[2]) :
+            first_counted >= 0 && lag > first_counted) break;
+      end
+    end
+    if (phases == 1) begin
+      if (first_counted < 1 || first_counted + 1 >= races.size()) begin
+        fail($sformatf("the sweep at phase 0 found its first counted drop at lag %0d", first_counted));
+      end else begin
+        for (int t = 0; t < 3; t++) begin
+          found[t] = 1;
+          chosen[t] = races[first_counted - 1 + t];
+        end
+      end
+    end
+    begin
+      string list;
+      list = "";
+      foreach (races[i]) list = {list, $sformatf(" %0d.%0d:%0d", races[i].phase, races[i].lag, races[i].count)};
+`ifndef BENCH_PORTS_ONLY
+      list = {list, " (offsets"};
+      foreach (races[i]) list = {list, $sformatf(" %0d", races[i].offset)};
+      list = {list, ")"};
+`endif
+      note($sformatf("races at a low count (phase.lag:count):%s", list));
+    end
+    for (int t = 0; t < 3; t++) begin
+      if (!found[t]) fail($sformatf("no sweep put a drop %0d core cycles from the clear", targets[t]));
+      else if (chosen[t].count != expected[t])
+        fail($sformatf("%s at a low count: DROP_COUNT reads %0d, expected %0d", names[t], chosen[t].count,
+                       expected[t]));
+    end
+
+    // Saturation, reached with one beat on every ch_clk cycle
+    start = $realtime;
+    send_drops(65534 - model.drop_count, 65534, "one drop short of saturation");
+    send_drops(1, 65535, "at saturation");
+    note($sformatf("DROP_COUNT saturated after %0.1f ns of drops", $realtime - start));
+    send_drops(1, 65535, "one drop past saturation");
+
+    // The three races again, each from 65,535
+    for (int t = 0; t < 3; t++) begin
+      if (t > 0) send_drops(65535 - model.drop_count, 65535, $sformatf("saturation before race %0d", t));
+      if (model.drop_count != 65535) fail($sformatf("model count %0d before race %0d", model.drop_count, t));
+      what = $sformatf("%s at 65,535", names[t]);
+      failures = errors;
+      saturate_race(chosen[t].phase, chosen[t].lag, chosen[t].beat, what, count, offset);
+      if (offset != chosen[t].offset)
+        fail($sformatf("%s: drop %0d core cycles after the clear, %0d at the low count", what, offset,
+                       chosen[t].offset));
+      if (errors == failures && count != expected[t])
+        fail($sformatf("%s: DROP_COUNT reads %0d, expected %0d", what, count, expected[t]));
+      note($sformatf("%s: phase %0d, lag %0d, %s, count %0d", what, chosen[t].phase, chosen[t].lag,
+                     offset == NO_OFFSET ? "core not watched" :
+                     $sformatf("drop %0d core cycles after the clear", offset), count));
+      model.drop_count = expected[t];
+      check_registers();
+    end
+    write_reg(ADDR_ERROR, 32'h7);
+    check_registers();
+  endtask
+
   // APB registers and tables
 
   task automatic test_apb_table();
@@ -2310,6 +2539,7 @@
       "resets": test_resets();
       "errors": test_errors();
       "drop_clear": test_drop_clear();
+      "drop_saturate_clear": test_drop_saturate_clear();
       "apb_table": test_apb_table();
       "table_reset": test_table_reset();
       "saturation": test_saturation();
@@ -2507,6 +2737,8 @@
     // resets ends with the table-write sweep of table_reset, about 65 us more,
     // and errors with drop_clear, whose drops to saturation take about 82 us
     if (test_name == "resets" || test_name == "errors" || test_name == "drop_clear") timeout_ns = 250000.0;
+    // three saturations and the races around them take about 300 us
+    if (test_name == "drop_saturate_clear") timeout_ns = 500000.0;
     if ($value$plusargs("ch_period_ns=%f", value)) ch_period = value;
     if ($value$plusargs("timeout_ns=%f", value)) timeout_ns = value;
     void'($urandom(seed));
