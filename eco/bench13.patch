Release 1.3 bench: a drop in the core cycle of an ERROR.drop clear loads ERROR_TAG in the model and the checks, and the error_tag_clear run (also at the end of mapping), a drop swept across the clear in steps shorter than a core cycle, then the clear during a core reset, with the release stepped across it, and the race in the clear's own core cycle repeated after a reset

--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -161,19 +161,40 @@
       return 0;
     endfunction
 
+    function bit [31:0] drop_tag(beat_t b, int cause);
+      bit [31:0] tag;
+      tag = 0;
+      tag[1:0] = b.slot;
+      tag[7:4] = b.rank;
+      tag[18:8] = b.column;
+      tag[26:24] = 3'(cause);
+      return tag;
+    endfunction
+
     function void record_drop(beat_t b, int cause);
-      if (!error_bits[0]) begin
-        error_tag = 0;
-        error_tag[1:0] = b.slot;
-        error_tag[7:4] = b.rank;
-        error_tag[18:8] = b.column;
-        error_tag[26:24] = 3'(cause);
-      end
+      if (!error_bits[0]) error_tag = drop_tag(b, cause);
       error_bits[0] = 1;
       if (drop_count < 65535) drop_count++;
       dropped_by_cause[cause]++;
     endfunction
 
+    // ERROR.drop and ERROR_TAG after an ERROR.drop clear that met drops in
+    // flight, of which the first `ahead` reached the core ahead of the
+    // clear's core cycle. The clear goes first against a drop in its own
+    // cycle, which sets ERROR.drop again and loads its tag (release 1.3).
+    // An `ahead` of -1 is a refused write, which leaves the drops alone.
+    function void clear_against_drops(bit start_set, bit [31:0] start_tag, logic [31:0] raced[$], int ahead,
+                                      output bit drop_set, output bit [31:0] tag);
+      drop_set = start_set;
+      tag = start_tag;
+      foreach (raced[i]) begin
+        if (i == ahead) drop_set = 0;
+        if (!drop_set) tag = raced[i];
+        drop_set = 1;
+      end
+      if (ahead >= raced.size()) drop_set = 0;
+    endfunction
+
     // Returns the drop cause, 0 for a beat that is added
     function int check_beat(beat_t b);
       int cause;
--- a/tb/summer_llr_tb.sv
+++ b/tb/summer_llr_tb.sv
@@ -97,9 +97,11 @@
 
   ref_model model;
   int errors = 0;
+  string first_error = "";
 
   function automatic void fail(string message);
     errors++;
+    if (errors == 1) first_error = message;
     $display("[%0t] ERROR: %s", $realtime, message);
   endfunction
 
@@ -627,7 +629,8 @@
     note($sformatf("test %s: %0d beats accepted, %0d dropped, %0d codewords out, %0d bench errors, %0d model mismatches",
                    test_name, accepted_total, model.drop_count, codewords_out, errors, model.errors));
     if (total == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL");
+    else if (errors != 0) $display("BENCH FAIL: %s", first_error);
+    else $display("BENCH FAIL: %0d model mismatches", model.errors);
     $finish;
   endtask
 
@@ -922,6 +925,9 @@
     check_registers();
     $display("FIGURE map_cycles %0d", map_cycles_max);
     if (map_cycles_max > 256) fail("codeword took more than 256 core cycles to leave");
+
+    // ERROR_TAG against an ERROR.drop clear, as in its own run
+    test_error_tag_clear();
   endtask
 
   // Backpressure: single-cycle drops of llr_ready at every beat position
@@ -1190,15 +1196,17 @@
   // The ports do not show in which core cycle a DROP_COUNT write is carried
   // out, so a clear that loses a drop of its own cycle reads as a clear one
   // cycle later. This watch records the core cycles of the register block's
-  // DROP_COUNT writes and of the ingress check's drops, from drop_race_begin
-  // until the next one.
+  // DROP_COUNT writes and ERROR.drop clears and of the ingress check's drops,
+  // from drop_race_begin until the next one.
   longint clear_watch_cycle = 0;
   bit clear_watch_on = 0;
   longint clear_watch_clears[$];
+  longint clear_watch_error_clears[$];
   longint clear_watch_drops[$];
 
   function automatic void clear_watch_start();
     clear_watch_clears.delete();
+    clear_watch_error_clears.delete();
     clear_watch_drops.delete();
     clear_watch_on = 1;
   endfunction
@@ -1209,6 +1217,9 @@
       if (dut.u_core_regs.register_access === 1'b1 && dut.u_core_regs.write_q === 1'b1 &&
           dut.u_core_regs.word === ADDR_DROP_COUNT[10:2])
         clear_watch_clears.push_back(clear_watch_cycle);
+      if (dut.u_core_regs.register_access === 1'b1 && dut.u_core_regs.write_q === 1'b1 &&
+          dut.u_core_regs.word === ADDR_ERROR[10:2] && dut.u_core_regs.data_q[0] === 1'b1)
+        clear_watch_error_clears.push_back(clear_watch_cycle);
       if (dut.drop === 1'b1) clear_watch_drops.push_back(clear_watch_cycle);
     end
   end
@@ -1433,6 +1444,8 @@
   longint race_origin_ps = 0;
   longint race_pclk_ps = 0;
   longint race_repeat_ps = 0;
+  longint race_core_ps = 0;
+  longint race_ch_ps = 0;
 
   function automatic longint to_ps(realtime value);
     return longint'(value * 1000.0);
@@ -1455,38 +1468,41 @@
   // Periods as the simulator rounds them
   task automatic start_race_clock();
     realtime start;
-    longint core_ps;
-    longint ch_ps;
     @(posedge core_clk) start = $realtime;
-    @(posedge core_clk) core_ps = to_ps($realtime - start);
+    @(posedge core_clk) race_core_ps = to_ps($realtime - start);
     @(posedge ch_clk) start = $realtime;
-    @(posedge ch_clk) ch_ps = to_ps($realtime - start);
+    @(posedge ch_clk) race_ch_ps = to_ps($realtime - start);
     @(posedge pclk) start = $realtime;
     @(posedge pclk) race_pclk_ps = to_ps($realtime - start);
     race_origin_ps = to_ps($realtime);
-    race_repeat_ps = common_period(common_period(core_ps, ch_ps), race_pclk_ps);
-    note($sformatf("clock periods %0d, %0d and %0d ps repeat together every %0d ps", core_ps, ch_ps,
+    race_repeat_ps = common_period(common_period(race_core_ps, race_ch_ps), race_pclk_ps);
+    note($sformatf("clock periods %0d, %0d and %0d ps repeat together every %0d ps", race_core_ps, race_ch_ps,
                    race_pclk_ps, race_repeat_ps));
     if (race_repeat_ps > 64'd10_000_000) fail("clock periods do not repeat together within 10 us");
   endtask
 
-  // Waits for the next pclk edge in the phase of the edge `phase` pclk
-  // cycles after the race origin
-  task automatic wait_race_phase(int phase);
-    longint reference_ps;
-    longint now_ps;
+  // The first pclk edge after earliest_ps in the phase of the edge `phase`
+  // pclk cycles after the race origin, a phase that recurs every period_ps
+  function automatic longint race_edge_ps(int phase, longint earliest_ps, longint period_ps);
     longint target_ps;
-    reference_ps = race_origin_ps + phase * race_pclk_ps;
-    now_ps = to_ps($realtime);
-    target_ps = reference_ps;
-    if (now_ps + 2 * race_pclk_ps > reference_ps)
-      target_ps += ((now_ps + 2 * race_pclk_ps - reference_ps) / race_repeat_ps + 1) * race_repeat_ps;
-    #((target_ps - now_ps - race_pclk_ps / 4) / 1000.0);
+    target_ps = race_origin_ps + phase * race_pclk_ps;
+    if (earliest_ps > target_ps) target_ps += ((earliest_ps - target_ps) / period_ps + 1) * period_ps;
+    return target_ps;
+  endfunction
+
+  task automatic wait_race_edge(longint target_ps);
+    #((target_ps - to_ps($realtime) - race_pclk_ps / 4) / 1000.0);
     @(posedge pclk);
     if (to_ps($realtime) != target_ps)
       fail($sformatf("race edge at %0d ps, expected %0d ps", to_ps($realtime), target_ps));
   endtask
 
+  // Waits for the next pclk edge in the phase of the edge `phase` pclk
+  // cycles after the race origin
+  task automatic wait_race_phase(int phase);
+    wait_race_edge(race_edge_ps(phase, to_ps($realtime) + 2 * race_pclk_ps, race_repeat_ps));
+  endtask
+
   // One DROP_COUNT write against one dropped beat, which leaves the bench
   // `lag` ch_clk cycles after the pclk edge of `phase`. The write starts on
   // the next pclk edge. Gives the count read back and the drop's core cycle
@@ -1642,6 +1658,449 @@
     check_registers();
   endtask
 
+  // ERROR_TAG against an ERROR.drop clear
+
+  typedef struct {
+    int phase;
+    int lag;
+    longint accept_ps;
+    bit drop_set;
+    logic [31:0] tag;
+    int offset;
+  } tag_race_t;
+
+  // Reads ERROR and ERROR_TAG after an ERROR.drop clear that met drops in
+  // flight (`raced`, their tags in order), and puts both into the model.
+  // From `least` to `most` of these drops may have come ahead of the clear
+  // as far as the ports show, and both are -1 for a write that was refused
+  // and never carried out. The core-side watch gives the number.
+  task automatic check_raced_error(bit start_set, logic [31:0] start_tag, logic [31:0] raced[$], int least,
+                                   int most, string what, output bit drop_set, output logic [31:0] tag);
+    logic [31:0] error_word;
+    bit error_refused;
+    bit tag_refused;
+    bit set_after;
+    logic [31:0] tag_after;
+    int ahead;
+    bit allowed;
+    string outcomes;
+    settle();
+    apb_access(0, ADDR_ERROR, 0, error_word, error_refused);
+    check_apb_timing(0, ADDR_ERROR, error_refused);
+    apb_access(0, ADDR_ERROR_TAG, 0, tag, tag_refused);
+    check_apb_timing(0, ADDR_ERROR_TAG, tag_refused);
+    drop_set = error_word[0];
+    if (error_refused || tag_refused) begin
+      fail($sformatf("%s: ERROR or ERROR_TAG read ended with pslverr", what));
+      return;
+    end
+    if (error_word[31:1] !== {29'b0, model.error_bits[2:1]})
+      fail($sformatf("%s: ERROR reads 0x%08h, model bits 2:1 %b", what, error_word, model.error_bits[2:1]));
+`ifndef BENCH_PORTS_ONLY
+    if (clear_watch_drops.size() != raced.size())
+      fail($sformatf("%s: %0d drops in the core, %0d sent", what, clear_watch_drops.size(), raced.size()));
+    if (clear_watch_error_clears.size() != (least < 0 ? 0 : 1)) begin
+      fail($sformatf("%s: ERROR.drop clear carried out %0d times in the core", what,
+                     clear_watch_error_clears.size()));
+    end else if (least >= 0) begin
+      ahead = 0;
+      foreach (clear_watch_drops[i]) if (clear_watch_drops[i] < clear_watch_error_clears[0]) ahead++;
+      if (ahead < least || ahead > most)
+        fail($sformatf("%s: %0d drops ahead of the clear in the core, %0d to %0d at the ports", what, ahead,
+                       least, most));
+      least = ahead;
+      most = ahead;
+    end
+`endif
+    allowed = 0;
+    outcomes = "";
+    for (ahead = least; ahead <= most; ahead++) begin
+      model.clear_against_drops(start_set, start_tag, raced, ahead, set_after, tag_after);
+      if (drop_set == set_after && tag === tag_after) allowed = 1;
+      outcomes = {outcomes, ahead == least ? "" : " or ",
+                  $sformatf("ERROR_TAG 0x%08h with ERROR.drop %0b", tag_after, set_after)};
+    end
+    if (!allowed)
+      fail($sformatf("%s: ERROR_TAG reads 0x%08h with ERROR.drop %0b, expected %s", what, tag, drop_set, outcomes));
+    model.error_bits[0] = drop_set;
+    model.error_tag = tag;
+  endtask
+
+  // ERROR.drop is set by `first`, then cleared by a write against `second`,
+  // which leaves the bench `lag` ch_clk cycles after the pclk edge of
+  // `phase`. Gives the drop's acceptance after that edge, the outcome and the
+  // drop's core cycle less the clear's (NO_OFFSET when the core is not
+  // watched).
+  task automatic tag_race(int phase, int lag, beat_t first, beat_t second, output tag_race_t race);
+    logic [31:0] data;
+    logic [31:0] raced[$];
+    bit refused;
+    bit start_set;
+    logic [31:0] start_tag;
+    longint edge_ps;
+    int accepted;
+    string what;
+    what = $sformatf("ERROR.drop clear against a drop at phase %0d, lag %0d", phase, lag);
+    race.phase = phase;
+    race.lag = lag;
+    write_reg(ADDR_ERROR, 32'h1);
+    send(first);
+    settle();
+    read_reg(ADDR_ERROR_TAG, data);
+    start_set = model.error_bits[0];
+    start_tag = model.error_tag;
+    raced = '{model.drop_tag(second, model.drop_cause(second))};
+
+    drop_race_begin();
+    accepted = accepted_total;
+    wait_race_phase(phase);
+    edge_ps = to_ps($realtime);
+    fork
+      begin
+        repeat (lag) @(negedge ch_clk);
+        send(second);
+      end
+      reg_write(ADDR_ERROR, 32'h1, refused);
+    join
+    if (refused) fail($sformatf("%s: write refused", what));
+    check_raced_error(start_set, start_tag, raced, 0, raced.size(), what, race.drop_set, race.tag);
+    if (accepted_total != accepted + 1) fail($sformatf("%s: %0d beats accepted", what, accepted_total - accepted));
+    race.accept_ps = to_ps(last_accept_time) - edge_ps;
+    race.offset = NO_OFFSET;
+`ifndef BENCH_PORTS_ONLY
+    if (clear_watch_error_clears.size() == 1 && clear_watch_drops.size() == 1)
+      race.offset = int'(clear_watch_drops[0] - clear_watch_error_clears[0]);
+`endif
+    if (model.verbose)
+      note($sformatf("%s: accepted %0d ps after the edge, ERROR.drop %0b, ERROR_TAG 0x%08h, offset %0d", what,
+                     race.accept_ps, race.drop_set, race.tag, race.offset));
+  endtask
+
+  // One tag_race at each of `phases` phases, `stride` pclk cycles apart
+  task automatic tag_race_row(int lag, int phases, int stride, beat_t first, beat_t second, ref tag_race_t races[$],
+                              output int set_races);
+    tag_race_t race;
+    set_races = 0;
+    for (int j = 0; j < phases; j++) begin
+      tag_race(j * stride, lag, first, second, race);
+      races.push_back(race);
+      if (race.drop_set) set_races++;
+    end
+  endtask
+
+  task automatic test_error_tag_clear();
+    tag_race_t races[$];
+    beat_t first;
+    beat_t second;
+    logic [31:0] second_tag;
+    int stride;
+    int phases;
+    longint step_ps;
+    int set_races;
+    int last_clear;
+    int cleared;
+    int change;
+    string list;
+    string what;
+`ifndef BENCH_PORTS_ONLY
+    int offsets[int];
+`endif
+
+    // off the beat grid, so both are dropped (cause 1) in any slot state
+    settle();
+    first = make_beat(1, 5, 42);
+    first.column[3:0] = 4'h3;
+    second = make_beat(2, 9, 92);
+    second.column[3:0] = 4'h7;
+    second_tag = model.drop_tag(second, 1);
+
+    // Race edges `stride` pclk cycles apart meet core_clk at the same point
+    // of its cycle and ch_clk a multiple of step_ps later (111 cycles and
+    // 250 ps with the nominal clocks). Over all these edges and the lags the
+    // drop moves in steps of step_ps, shorter than a core cycle, while the
+    // clear keeps its core cycle.
+    start_race_clock();
+    stride = int'(common_period(race_core_ps, race_pclk_ps) / race_pclk_ps);
+    phases = int'(race_repeat_ps / common_period(race_core_ps, race_pclk_ps));
+    step_ps = race_ch_ps / phases;
+    note($sformatf("ERROR_TAG sweep: %0d race phases %0d pclk cycles apart, drops %0d ps apart", phases, stride,
+                   step_ps));
+    if (step_ps >= race_core_ps) fail("the clock periods give no ERROR_TAG sweep finer than a core cycle");
+
+    // Every phase at lags 0, 3, 6 and on, until a lag finds ERROR.drop set
+    // at every phase. Then the lags skipped since the last lag that found it
+    // clear at every phase.
+    last_clear = 0;
+    for (int lag = 0; lag < 30; lag += 3) begin
+      tag_race_row(lag, phases, stride, first, second, races, set_races);
+      if (set_races == 0) last_clear = lag;
+      if (set_races == phases) begin
+        for (int skipped = last_clear + 1; skipped < lag; skipped++)
+          if (skipped % 3 != 0) tag_race_row(skipped, phases, stride, first, second, races, set_races);
+        break;
+      end
+    end
+    write_reg(ADDR_ERROR, 32'h7);
+    check_registers();
+
+    // In the order of the drops, every outcome before `change` must be a
+    // clear and every one from it ERROR.drop set. Because core_clk has the
+    // same phase in every race, a drop's core cycle follows its acceptance
+    // time. A set outcome less than a core cycle after the last clear is
+    // then the drop in the clear's own core cycle.
+    races.sort() with (item.accept_ps);
+    cleared = 0;
+    change = -1;
+    list = "";
+    foreach (races[i]) begin
+      if (!races[i].drop_set) cleared++;
+      if (races[i].drop_set && change < 0) change = i;
+      if (!races[i].drop_set && change >= 0)
+        fail($sformatf("ERROR.drop clear against a drop at phase %0d, lag %0d: ERROR.drop reads 0, but 1 after a drop %0d ps earlier",
+                       races[i].phase, races[i].lag, races[i].accept_ps - races[change].accept_ps));
+      list = {list, $sformatf(" %0d:%0b", races[i].accept_ps, races[i].drop_set)};
+    end
+    note($sformatf("ERROR_TAG sweep (drop after the race edge in ps:ERROR.drop):%s", list));
+    note($sformatf("ERROR_TAG sweep: %0d races, %0d read ERROR.drop 0 and %0d read 1", races.size(), cleared,
+                   races.size() - cleared));
+    if (change <= 0) begin
+      fail($sformatf("the ERROR_TAG sweep %s", change < 0 ? "never set ERROR.drop again" :
+                     "set ERROR.drop again from its first drop"));
+    end else begin
+      what = $sformatf("ERROR_TAG sweep: the outcome changes between drops %0d and %0d ps after the race edge (phase %0d lag %0d, phase %0d lag %0d)",
+                       races[change - 1].accept_ps, races[change].accept_ps, races[change - 1].phase,
+                       races[change - 1].lag, races[change].phase, races[change].lag);
+      if (races[change].accept_ps - races[change - 1].accept_ps < race_core_ps)
+        note({what, ", less than a core cycle apart, so the second met the clear's own core cycle"});
+      else
+        fail({what, ", a core cycle or more apart, so the clear's own core cycle may have been missed"});
+      if (races[change].tag !== second_tag)
+        fail($sformatf("ERROR_TAG holds 0x%08h after a drop in the clear's core cycle, expected 0x%08h",
+                       races[change].tag, second_tag));
+    end
+`ifndef BENCH_PORTS_ONLY
+    foreach (races[i]) begin
+      if (offsets.exists(races[i].offset)) offsets[races[i].offset]++;
+      else offsets[races[i].offset] = 1;
+    end
+    list = "";
+    for (int o = -3; o <= 2; o++) list = {list, $sformatf(" %0d:%0d", o, offsets.exists(o) ? offsets[o] : 0)};
+    note($sformatf("ERROR_TAG sweep: drops at core cycles -3 to 2 from the clear (cycle:drops):%s", list));
+    if (!offsets.exists(0)) fail("the ERROR_TAG sweep put no drop in the clear's core cycle");
+    if (change > 0 && races[change].offset != 0)
+      fail($sformatf("the first drop to set ERROR.drop again came %0d core cycles after the clear",
+                     races[change].offset));
+`endif
+
+    // the same clear and drops across a core reset
+    if (change > 0) test_error_tag_reset(first, second, races[change].phase, races[change].lag, 1);
+    else test_error_tag_reset(first, second, 0, 10, 0);
+  endtask
+
+  // ERROR_TAG across a core reset
+
+  // The core reset is held from 40 ns before release_ps (from the race
+  // edge) to release_ps, with `first` waiting at the port. ERROR.drop is
+  // cleared by a write from the race edge of `phase`, whose phase recurs
+  // every period_ps, against `second`, which leaves the bench `lag` ch_clk
+  // cycles after that edge or after `first`. At the ports `least` to
+  // `most` drops may come ahead of a clear that is carried out, and no more
+  // than were accepted before the write ended. Gives each drop's core cycle
+  // less the clear's (NO_OFFSET when the core is not watched).
+  task automatic tag_race_with_reset(int phase, int lag, longint period_ps, longint release_ps, beat_t first,
+                                     beat_t second, int least, int most, string what, output bit refused,
+                                     output bit drop_set, output logic [31:0] tag, output int first_offset,
+                                     output int second_offset);
+    logic [31:0] raced[$];
+    bit start_set;
+    logic [31:0] start_tag;
+    longint edge_ps;
+    longint fall_ps;
+    realtime first_time;
+    realtime second_time;
+    realtime write_end;
+    int accepted;
+    int before_end;
+    edge_ps = race_edge_ps(phase, to_ps($realtime) + 2 * race_pclk_ps + 40000 - (release_ps < 0 ? release_ps : 0),
+                           period_ps);
+    fall_ps = edge_ps + release_ps - 40000;
+    #((fall_ps - to_ps($realtime)) / 1000.0);
+    drop_race_begin();
+    core_rst_n = 0;
+    flush_ingress();
+    model.core_reset();
+    llr_beat_index = 0;
+    start_set = model.error_bits[0];
+    start_tag = model.error_tag;
+    raced = '{model.drop_tag(first, model.drop_cause(first)), model.drop_tag(second, model.drop_cause(second))};
+    accepted = accepted_total;
+    send(first);
+    fork
+      begin
+        #(40.0);
+        core_rst_n = 1;
+      end
+      begin
+        wait_race_edge(edge_ps);
+        fork
+          begin
+            repeat (lag) @(negedge ch_clk);
+            send(second);
+          end
+          reg_write(ADDR_ERROR, 32'h1, refused);
+        join
+        write_end = apb_end_time;
+      end
+      begin
+        wait (accepted_total > accepted);
+        first_time = last_accept_time;
+        wait (accepted_total > accepted + 1);
+        second_time = last_accept_time;
+      end
+    join
+
+    before_end = (first_time < write_end) + (second_time < write_end);
+    if (before_end < most) most = before_end;
+    if (refused) begin
+      least = -1;
+      most = -1;
+    end else if (least > most) begin
+      fail($sformatf("%s: %0d drops accepted before the write ended, %0d expected ahead of the clear", what,
+                     before_end, least));
+      most = least;
+    end
+    check_raced_error(start_set, start_tag, raced, least, most, what, drop_set, tag);
+    if (accepted_total != accepted + 2) fail($sformatf("%s: %0d beats accepted", what, accepted_total - accepted));
+    first_offset = NO_OFFSET;
+    second_offset = NO_OFFSET;
+`ifndef BENCH_PORTS_ONLY
+    if (clear_watch_error_clears.size() == 1 && clear_watch_drops.size() == 2) begin
+      first_offset = int'(clear_watch_drops[0] - clear_watch_error_clears[0]);
+      second_offset = int'(clear_watch_drops[1] - clear_watch_error_clears[0]);
+    end
+`endif
+    if (model.verbose)
+      note($sformatf("%s: write %s %0d ps after the edge, drops accepted %0d and %0d ps after it, offsets %0d and %0d",
+                     what, refused ? "refused" : "carried out", to_ps(write_end) - edge_ps,
+                     to_ps(first_time) - edge_ps, to_ps(second_time) - edge_ps, first_offset, second_offset));
+  endtask
+
+  task automatic test_error_tag_reset(beat_t first, beat_t second, int phase, int lag, bit replay);
+    logic [31:0] data;
+    logic [31:0] tag;
+    logic [31:0] first_tag;
+    logic [31:0] second_tag;
+    bit refused;
+    bit slave_error;
+    bit drop_set;
+    int first_offset;
+    int second_offset;
+    int accepted;
+    int refusals;
+    realtime fall_time;
+    longint release_ps;
+    string list;
+    string what;
+    first_tag = model.drop_tag(first, model.drop_cause(first));
+    second_tag = model.drop_tag(second, model.drop_cause(second));
+
+    // ERROR.drop set by `first`, then a clear and a beat during a core reset
+    write_reg(ADDR_ERROR, 32'h1);
+    send(first);
+    settle();
+    read_reg(ADDR_ERROR_TAG, data);
+    if (data !== first_tag)
+      fail($sformatf("ERROR_TAG reads 0x%08h before the core reset, expected 0x%08h", data, first_tag));
+    drop_race_begin();
+    core_rst_n = 0;
+    fall_time = $realtime;
+    flush_ingress();
+    model.core_reset();
+    llr_beat_index = 0;
+    accepted = accepted_total;
+    send(second);
+    repeat (4) @(posedge pclk);
+    reg_write(ADDR_ERROR, 32'h1, refused);
+    if (!refused) fail("ERROR.drop clear during core reset not refused");
+    reg_read(ADDR_ERROR_TAG, data, refused);
+    if (!refused) fail("ERROR_TAG read during core reset not refused");
+    if ($realtime < fall_time + 40.0) #(fall_time + 40.0 - $realtime);
+    if (accepted_total != accepted)
+      fail($sformatf("%0d beats accepted during core reset", accepted_total - accepted));
+
+    // The beat is withdrawn before the release, so the reset alone decides
+    // ERROR and ERROR_TAG
+    flush_ingress();
+    core_rst_n = 1;
+    read_after_core_reset(ADDR_ERROR, data);
+    apb_access(0, ADDR_ERROR_TAG, 0, tag, slave_error);
+    check_apb_timing(0, ADDR_ERROR_TAG, slave_error);
+    if (data !== {29'b0, model.error_bits})
+      fail($sformatf("ERROR reads 0x%08h after the core reset, expected 0x%08h", data, model.error_bits));
+    if (slave_error || tag !== model.error_tag)
+      fail($sformatf("ERROR_TAG reads 0x%08h after the core reset, expected 0x%08h", tag, model.error_tag));
+
+    // the refused clear is never carried out, so a drop after the release stays set
+    send(second);
+    settle();
+    read_reg(ADDR_ERROR, data);
+    apb_access(0, ADDR_ERROR_TAG, 0, tag, slave_error);
+    check_apb_timing(0, ADDR_ERROR_TAG, slave_error);
+    if (slave_error || data[0] !== 1'b1 || tag !== model.error_tag)
+      fail($sformatf("ERROR_TAG reads 0x%08h with ERROR.drop %b after a drop that followed a refused clear, expected 0x%08h",
+                     tag, data[0], model.error_tag));
+`ifndef BENCH_PORTS_ONLY
+    if (clear_watch_error_clears.size() != 0)
+      fail($sformatf("ERROR.drop clear refused in core reset carried out %0d times in the core",
+                     clear_watch_error_clears.size()));
+`endif
+    check_registers();
+
+    // The release stepped in 3 ns from 6 ns before the race edge to past the
+    // end of the write, so the write meets the core after, around and in its
+    // reset. Every race edge has the same core_clk phase, so a clear that is
+    // carried out keeps its core cycle while the first drop follows the
+    // release.
+    refusals = 0;
+    list = "";
+    for (int k = 0; k < 9; k++) begin
+      release_ps = -6000 + 3000 * k;
+      what = $sformatf("ERROR.drop clear with the core reset released %0d ps from the race edge", release_ps);
+      tag_race_with_reset(phase, lag, common_period(race_core_ps, race_pclk_ps), release_ps, first, second, 0, 2,
+                          what, refused, drop_set, tag, first_offset, second_offset);
+      if (refused) refusals++;
+      list = {list, $sformatf(" %0d:", release_ps / 1000), refused ? "r" : "", drop_set ? "1" : "0",
+              tag === first_tag ? "a" : tag === second_tag ? "b" : "?"};
+`ifndef BENCH_PORTS_ONLY
+      if (!refused) list = {list, $sformatf("(%0d,%0d)", first_offset, second_offset)};
+`endif
+    end
+    note({"ERROR_TAG reset sweep (release in ns:r for a refused write, ERROR.drop, a or b for the first or second ",
+          "tag, and the drops' core cycles from the clear where the core is watched):", list});
+    if (refusals == 0 || refusals == 9)
+      fail($sformatf("the release sweep had %0d of 9 clears refused", refusals));
+
+    // The race that met the clear's own core cycle in the sweep, repeated
+    // well after a release, so that the first drop after the reset has set
+    // ERROR.drop
+    if (!replay) begin
+      fail("no race of the ERROR_TAG sweep to repeat after a core reset");
+    end else begin
+      what = $sformatf("ERROR.drop clear in a drop's core cycle at phase %0d, lag %0d, 200 ns after a core reset",
+                       phase, lag);
+      tag_race_with_reset(phase, lag, race_repeat_ps, -200000, first, second, 1, 1, what, refused, drop_set, tag,
+                          first_offset, second_offset);
+      if (refused) fail($sformatf("%s: write refused", what));
+`ifndef BENCH_PORTS_ONLY
+      if (second_offset != 0)
+        fail($sformatf("%s: the drop came %0d core cycles after the clear", what, second_offset));
+`endif
+      note($sformatf("%s: ERROR.drop %0b, ERROR_TAG 0x%08h", what, drop_set, tag));
+    end
+    write_reg(ADDR_ERROR, 32'h7);
+    check_registers();
+  endtask
+
   // APB registers and tables
 
   task automatic test_apb_table();
@@ -2540,6 +2999,7 @@
       "errors": test_errors();
       "drop_clear": test_drop_clear();
       "drop_saturate_clear": test_drop_saturate_clear();
+      "error_tag_clear": test_error_tag_clear();
       "apb_table": test_apb_table();
       "table_reset": test_table_reset();
       "saturation": test_saturation();
