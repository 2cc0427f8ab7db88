// OCC shift, capture and mission-mode testbench
`timescale 1ps/1fs

module occ_tb;

  // core_clk's period in ps: 1.125 GHz, or the period that a file ahead of this
  // one defines for another grade (tests/occ/period_800.sv)
`ifdef OCC_CORE_PERIOD
  localparam real CORE_PERIOD = `OCC_CORE_PERIOD;
`else
  localparam real CORE_PERIOD = 888.889;
`endif
  localparam real CH_PERIOD = 1250.0;
  localparam real PCLK_PERIOD = 4000.0;
  localparam real SCAN_PERIOD = 10000.0;
  localparam int START_CYCLES = 6;

  // Test sequence as documented
  localparam int ENTRY_CYCLES = 4;
  localparam int ENTRY_PULSES = 3;
  localparam int FIRST_PULSE_EDGE = 4;
  localparam int SHORT_LOAD_CYCLES = 3;
  localparam int CAPTURE_WAIT = 100000;
  localparam int SCAN_QUIET = 5000;

  localparam logic [1:0] MISSION = 2'd0;
  localparam logic [1:0] SHIFT = 2'd1;
  localparam logic [1:0] CAPTURE = 2'd2;

  // Clocks and test pins
  logic core_clk = 1'b0;
  logic ch_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_in = 1'b0;
  logic [1:0] window = MISSION;
  logic checking = 1'b0;

  logic scan_out;
  logic [3:0] control;
  logic core_root;
  logic ch_root;
  logic pclk_root;

  initial begin
    #(137.0);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(311.0);
    forever #(CH_PERIOD / 2.0) ch_clk = ~ch_clk;
  end

  initial begin
    #(53.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // Design under test, named as at the top level
  occ_ctrl u_occ_ctrl (
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .control(control)
  );

  occ u_occ_a (
    .pll_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .capture_enable(control[0]),
    .two_pulses(control[1]),
    .clk_out(core_root)
  );

  occ u_occ_b (
    .pll_clk(ch_clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .capture_enable(control[2]),
    .two_pulses(control[3]),
    .clk_out(ch_root)
  );

  clock_mux u_pclk_mux (
    .clk0(pclk),
    .clk1(scan_clk),
    .select(test_mode),
    .clk_out(pclk_root)
  );

  pulse_monitor #(.NAME("u_occ_a clk_out"), .PLL_PERIOD(CORE_PERIOD), .SCAN_PERIOD(SCAN_PERIOD)) core_monitor (
    .clock(core_root),
    .pll_clock(core_clk),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .window(window),
    .checking(checking)
  );

  pulse_monitor #(.NAME("u_occ_b clk_out"), .PLL_PERIOD(CH_PERIOD), .SCAN_PERIOD(SCAN_PERIOD)) ch_monitor (
    .clock(ch_root),
    .pll_clock(ch_clk),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .window(window),
    .checking(checking)
  );

  // pclk domain pulses in capture
  int pclk_capture_pulses = 0;
  always @(posedge pclk_root)
    if (window == CAPTURE)
      pclk_capture_pulses++;

  int failures = 0;
  int captures = 0;
  string core_counts = "";
  string ch_counts = "";
  string core_edges = "";
  string ch_edges = "";

  task automatic fail(string message);
    $error("%s", message);
    failures++;
  endtask

  // Sequence values, moved by plusargs only to show the checks failing
  int entry_cycles = ENTRY_CYCLES;
  int entry_pulses = ENTRY_PULSES;
  int first_pulse_edge = FIRST_PULSE_EDGE;
  int short_load_cycles = SHORT_LOAD_CYCLES;
  int capture_wait = CAPTURE_WAIT;
  int scan_quiet = SCAN_QUIET;

  initial begin
    void'($value$plusargs("entry_cycles=%d", entry_cycles));
    void'($value$plusargs("entry_pulses=%d", entry_pulses));
    void'($value$plusargs("first_pulse_edge=%d", first_pulse_edge));
    void'($value$plusargs("short_load_cycles=%d", short_load_cycles));
    void'($value$plusargs("capture_wait=%d", capture_wait));
    void'($value$plusargs("scan_quiet=%d", scan_quiet));
  end

  // PLL pulses from test_mode rising to the first scan_clk edge
  bit entering = 1'b0;
  realtime entry_time = 0;
  int core_entry_pulses = 0;
  int ch_entry_pulses = 0;
  string entry_result = "none";

  always @(posedge core_root)
    if (entering)
      core_entry_pulses++;

  always @(posedge ch_root)
    if (entering)
      ch_entry_pulses++;

  // Called just ahead of the first scan_clk edge, so the roots still show the PLL leg alone
  task automatic end_entry();
    entering = 1'b0;
    window = SHIFT;
    if (core_root !== 1'b0 || ch_root !== 1'b0)
      fail($sformatf("roots at %b/%b at the first scan_clk edge, %0.1f ps after test_mode rose", core_root,
                     ch_root, $realtime - entry_time));
    if (core_entry_pulses != entry_pulses || ch_entry_pulses != entry_pulses)
      fail($sformatf("test mode entry: u_occ_a and u_occ_b passed %0d and %0d PLL pulses, expected %0d",
                     core_entry_pulses, ch_entry_pulses, entry_pulses));
    entry_result = $sformatf("%0d/%0d PLL pulses in the %0.1f ps to the first scan_clk edge", core_entry_pulses,
                             ch_entry_pulses, $realtime - entry_time);
  endtask

  // scan_clk quiet time around scan_en edges in test mode
  realtime scan_clk_time = -1.0e9;
  realtime scan_en_time = -1.0e9;
  real least_quiet = 1.0e9;
  real latest_end = 0.0;

  always @(scan_clk)
    if (test_mode) begin
      if ($realtime - scan_en_time < least_quiet)
        least_quiet = $realtime - scan_en_time;
      if ($realtime - scan_en_time < scan_quiet - 1.0)
        fail($sformatf("scan_clk edge %0.1f ps after a scan_en edge, under %0d ps", $realtime - scan_en_time,
                       scan_quiet));
      scan_clk_time = $realtime;
    end

  always @(scan_en)
    if (test_mode) begin
      if (scan_clk !== 1'b0)
        fail($sformatf("scan_en changed with scan_clk at %b", scan_clk));
      if ($realtime - scan_clk_time < least_quiet)
        least_quiet = $realtime - scan_clk_time;
      if ($realtime - scan_clk_time < scan_quiet - 1.0)
        fail($sformatf("scan_en edge %0.1f ps after a scan_clk edge, under %0d ps", $realtime - scan_clk_time,
                       scan_quiet));
      scan_en_time = $realtime;
    end

  // One scan_clk period, data set in the low phase
  task automatic shift_bit(input logic value, input real low_time, output logic seen);
    scan_in = value;
    #(low_time);
    seen = scan_out;
    if (entering)
      end_entry();
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  // Control bits go in last bit first, so bit 0 lands next to scan_in
  task automatic shift_pattern(input logic [3:0] pattern, input logic [3:0] previous, input bit check_out,
                               input real first_low);
    logic seen;
    core_monitor.clear_counts();
    ch_monitor.clear_counts();
    for (int position = 3; position >= 0; position--) begin
      shift_bit(pattern[position], (position == 3) ? first_low : SCAN_PERIOD / 2.0, seen);
      if (check_out && seen !== previous[position])
        fail($sformatf("scan_out[15] gave %b for control bit %0d, expected %b", seen, position,
                       previous[position]));
    end
    #(SCAN_PERIOD / 2.0);
    if (control !== pattern)
      fail($sformatf("control bits %b after shift, expected %b", control, pattern));
    if (core_monitor.shift_pulses != 4 || ch_monitor.shift_pulses != 4)
      fail($sformatf("shift passed %0d and %0d scan_clk pulses on the core and ch roots, expected 4",
                     core_monitor.shift_pulses, ch_monitor.shift_pulses));
  endtask

  function automatic int programmed(logic enable, logic two);
    return enable ? (two ? 2 : 1) : 0;
  endfunction

  // scan_en falls and rises with scan_clk parked low
  task automatic capture(input logic [3:0] pattern, input bit pclk_pulse);
    realtime fall_time;
    int core_expected = programmed(pattern[0], pattern[1]);
    int ch_expected = programmed(pattern[2], pattern[3]);

    core_monitor.clear_counts();
    ch_monitor.clear_counts();
    pclk_capture_pulses = 0;
    scan_en = 1'b0;
    window = CAPTURE;
    fall_time = $realtime;
    #(capture_wait);
    if (pclk_pulse) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(scan_quiet);
    end

    if (core_monitor.capture_pulses != core_expected)
      fail($sformatf("capture %0d (control %b): u_occ_a gave %0d pulses, expected %0d", captures, pattern,
                     core_monitor.capture_pulses, core_expected));
    if (ch_monitor.capture_pulses != ch_expected)
      fail($sformatf("capture %0d (control %b): u_occ_b gave %0d pulses, expected %0d", captures, pattern,
                     ch_monitor.capture_pulses, ch_expected));
    if (core_expected > 0 && core_monitor.first_capture_rise - fall_time > START_CYCLES * CORE_PERIOD)
      fail($sformatf("capture %0d: u_occ_a first pulse %0.1f ps after scan_en fell", captures,
                     core_monitor.first_capture_rise - fall_time));
    if (ch_expected > 0 && ch_monitor.first_capture_rise - fall_time > START_CYCLES * CH_PERIOD)
      fail($sformatf("capture %0d: u_occ_b first pulse %0.1f ps after scan_en fell", captures,
                     ch_monitor.first_capture_rise - fall_time));
    if (core_expected > 0 && core_monitor.first_capture_edge != first_pulse_edge)
      fail($sformatf("capture %0d: u_occ_a first pulse on core_clk edge %0d after scan_en fell, expected %0d",
                     captures, core_monitor.first_capture_edge, first_pulse_edge));
    if (ch_expected > 0 && ch_monitor.first_capture_edge != first_pulse_edge)
      fail($sformatf("capture %0d: u_occ_b first pulse on ch_clk edge %0d after scan_en fell, expected %0d",
                     captures, ch_monitor.first_capture_edge, first_pulse_edge));
    if (core_expected > 0 && core_monitor.last_capture_fall - fall_time > latest_end)
      latest_end = core_monitor.last_capture_fall - fall_time;
    if (ch_expected > 0 && ch_monitor.last_capture_fall - fall_time > latest_end)
      latest_end = ch_monitor.last_capture_fall - fall_time;
    if (latest_end > capture_wait)
      fail($sformatf("capture %0d: a capture pulse ended %0.1f ps after scan_en fell, past the %0d ps wait", captures,
                     latest_end, capture_wait));
    if (pclk_capture_pulses != (pclk_pulse ? 1 : 0))
      fail($sformatf("capture %0d: the pclk domain got %0d pulses, expected %0d", captures, pclk_capture_pulses,
                     pclk_pulse ? 1 : 0));

    core_counts = {core_counts, $sformatf(" %0d", core_monitor.capture_pulses)};
    ch_counts = {ch_counts, $sformatf(" %0d", ch_monitor.capture_pulses)};
    core_edges = {core_edges, core_expected > 0 ? $sformatf(" %0d", core_monitor.first_capture_edge) : " -"};
    ch_edges = {ch_edges, ch_expected > 0 ? $sformatf(" %0d", ch_monitor.first_capture_edge) : " -"};
    captures++;
    scan_en = 1'b1;
    window = SHIFT;
  endtask

  // Mission mode: every PLL pulse reaches the root
  task automatic check_mission(string when);
    int core_difference;
    int ch_difference;
    core_monitor.clear_counts();
    ch_monitor.clear_counts();
    #(60000.0);
    core_difference = core_monitor.pll_pulses - core_monitor.mission_pulses;
    ch_difference = ch_monitor.pll_pulses - ch_monitor.mission_pulses;
    if (core_difference < -1 || core_difference > 1 || core_monitor.pll_pulses < 60)
      fail($sformatf("mission mode %s: u_occ_a passed %0d of %0d core_clk pulses", when,
                     core_monitor.mission_pulses, core_monitor.pll_pulses));
    if (ch_difference < -1 || ch_difference > 1 || ch_monitor.pll_pulses < 40)
      fail($sformatf("mission mode %s: u_occ_b passed %0d of %0d ch_clk pulses", when,
                     ch_monitor.mission_pulses, ch_monitor.pll_pulses));
  endtask

  // Capture cases: control bits {B two, B enable, A two, A enable}
  logic [3:0] patterns [5] = '{4'b1101, 4'b0111, 4'b0010, 4'b0011, 4'b0100};
  bit pclk_pulses [5] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0};

  initial begin
    logic [3:0] previous;

    // Mission mode from power-up, scan_clk never toggles and scan_en is ignored
    #(2.0 * CH_PERIOD);
    checking = 1'b1;
    check_mission("from power-up");
    scan_en = 1'b1;
    check_mission("with scan_en high");

    // Test mode entry, then shift -> capture -> shift for each case. The PLL
    // leg closes a few PLL edges after test_mode rises, so whole PLL pulses
    // are still expected before the first shift, whose first edge comes after
    // the documented number of ch_clk cycles.
    #(77.0);
    test_mode = 1'b1;
    entry_time = $realtime;
    entering = 1'b1;
    shift_pattern(patterns[0], 4'b0000, 1'b0, entry_cycles * CH_PERIOD);
    previous = patterns[0];
    for (int index = 0; index < 5; index++) begin
      capture(patterns[index], pclk_pulses[index]);

      // A second capture after scan_en was high for the documented minimum, with no shift
      if (index == 0) begin
        #(short_load_cycles * CH_PERIOD);
        capture(patterns[index], 1'b0);
      end

      shift_pattern((index < 4) ? patterns[index + 1] : 4'b0000, previous, 1'b1, SCAN_PERIOD / 2.0);
      previous = (index < 4) ? patterns[index + 1] : 4'b0000;
    end

    // Back to mission mode with scan_clk parked low. The switch returns to
    // the PLL clock asynchronously, so checking pauses for two PLL periods.
    scan_en = 1'b0;
    #(SCAN_PERIOD / 2.0);
    checking = 1'b0;
    test_mode = 1'b0;
    window = MISSION;
    #(2.0 * CH_PERIOD);
    checking = 1'b1;
    check_mission("after test mode");

    // The scan_clk check must have judged root and scan_clk edges
    if (core_monitor.judged_root_edges == 0 || ch_monitor.judged_root_edges == 0 ||
        core_monitor.judged_scan_edges == 0 || ch_monitor.judged_scan_edges == 0)
      fail($sformatf("scan_clk check with scan_en low judged %0d/%0d root edges and %0d/%0d scan_clk edges",
                     core_monitor.judged_root_edges, ch_monitor.judged_root_edges, core_monitor.judged_scan_edges,
                     ch_monitor.judged_scan_edges));

    failures += core_monitor.errors + ch_monitor.errors;
    if (failures == 0)
      $display("PASS occ-sim: %0d captures, u_occ_a pulses%s, u_occ_b pulses%s, narrowest phases %0.1f/%0.1f ps (core) and %0.1f/%0.1f ps (ch), entry %s, first pulse on PLL edge%s (core) and%s (ch), pulses over %0.1f ps after scan_en fell, scan_clk quiet %0.1f ps around scan_en, no scan_clk edge on the roots with scan_en low over %0d/%0d root edges (core/ch) and %0d/%0d scan_clk edges",
               captures, core_counts, ch_counts, core_monitor.narrowest_high, core_monitor.narrowest_low,
               ch_monitor.narrowest_high, ch_monitor.narrowest_low, entry_result, core_edges, ch_edges, latest_end,
               least_quiet, core_monitor.judged_root_edges, ch_monitor.judged_root_edges,
               core_monitor.judged_scan_edges, ch_monitor.judged_scan_edges);
    else
      $error("FAIL occ-sim: %0d errors in %0d captures, u_occ_a pulses%s, u_occ_b pulses%s", failures, captures,
             core_counts, ch_counts);
    $finish;
  end

  initial begin
    #(5.0e6);
    $error("FAIL occ-sim: time-out");
    $finish;
  end

endmodule
