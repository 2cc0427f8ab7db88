// OCC shift, capture and mission-mode testbench
`timescale 1ps/1fs

module occ_tb;

  localparam real CORE_PERIOD = 888.889;
  localparam real CH_PERIOD = 1250.0;
  localparam real PCLK_PERIOD = 4000.0;
  localparam real SCAN_PERIOD = 10000.0;
  localparam int START_CYCLES = 6;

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
    .window(window),
    .checking(checking)
  );

  pulse_monitor #(.NAME("u_occ_b clk_out"), .PLL_PERIOD(CH_PERIOD), .SCAN_PERIOD(SCAN_PERIOD)) ch_monitor (
    .clock(ch_root),
    .pll_clock(ch_clk),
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

  task automatic fail(string message);
    $error("%s", message);
    failures++;
  endtask

  // One scan_clk period, data set in the low phase
  task automatic shift_bit(input logic value, output logic seen);
    scan_in = value;
    #(SCAN_PERIOD / 2.0);
    seen = scan_out;
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  // Control bits go in last bit first, so bit 0 lands next to scan_in
  task automatic shift_pattern(input logic [3:0] pattern, input logic [3:0] previous, input bit check_out);
    logic seen;
    core_monitor.clear_counts();
    ch_monitor.clear_counts();
    for (int position = 3; position >= 0; position--) begin
      shift_bit(pattern[position], seen);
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
    #(120000.0);
    if (pclk_pulse) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end
    #(20000.0);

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
    if (pclk_capture_pulses != (pclk_pulse ? 1 : 0))
      fail($sformatf("capture %0d: the pclk domain got %0d pulses, expected %0d", captures, pclk_capture_pulses,
                     pclk_pulse ? 1 : 0));

    core_counts = {core_counts, $sformatf(" %0d", core_monitor.capture_pulses)};
    ch_counts = {ch_counts, $sformatf(" %0d", ch_monitor.capture_pulses)};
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
    // are still expected before the first shift.
    #(77.0);
    test_mode = 1'b1;
    #(20000.0);
    window = SHIFT;
    shift_pattern(patterns[0], 4'b0000, 1'b0);
    previous = patterns[0];
    for (int index = 0; index < 5; index++) begin
      capture(patterns[index], pclk_pulses[index]);
      #(SCAN_PERIOD / 2.0);
      shift_pattern((index < 4) ? patterns[index + 1] : 4'b0000, previous, 1'b1);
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

    failures += core_monitor.errors + ch_monitor.errors;
    if (failures == 0)
      $display("PASS occ-sim: %0d captures, u_occ_a pulses%s, u_occ_b pulses%s, narrowest phases %0.1f/%0.1f ps (core) and %0.1f/%0.1f ps (ch)",
               captures, core_counts, ch_counts, core_monitor.narrowest_high, core_monitor.narrowest_low,
               ch_monitor.narrowest_high, ch_monitor.narrowest_low);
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
