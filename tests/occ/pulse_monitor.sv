// Pulse widths, counts and clock source on one OCC output
`timescale 1ps/1fs

module pulse_monitor #(
  parameter string NAME = "clk_out",
  parameter real PLL_PERIOD = 1000.0,
  parameter real SCAN_PERIOD = 10000.0,
  parameter real TOLERANCE = 1.0
) (
  input logic clock,
  input logic pll_clock,
  input logic scan_clk,
  input logic scan_en,
  input logic [1:0] window,
  input logic checking
);

  localparam logic [1:0] MISSION = 2'd0;
  localparam logic [1:0] SHIFT = 2'd1;
  localparam logic [1:0] CAPTURE = 2'd2;

  int errors = 0;
  int mission_pulses = 0;
  int pll_pulses = 0;
  int shift_pulses = 0;
  int capture_pulses = 0;
  realtime first_capture_rise = 0;
  realtime last_capture_fall = 0;
  int pll_edges = 0;
  int edge_mark = 0;
  int rise_edge = 0;
  int first_capture_edge = 0;
  real narrowest_high = 1.0e9;
  real narrowest_low = 1.0e9;
  realtime last_rise = 0;
  realtime last_fall = 0;
  realtime pll_rise_time = -1.0;
  realtime pll_fall_time = -1.0;
  logic [1:0] rise_window = MISSION;
  logic previous_from_pll = 1'b1;
  bit seen_fall = 0;

  function automatic real half_period(logic [1:0] source_window);
    return (source_window == SHIFT) ? SCAN_PERIOD / 2.0 : PLL_PERIOD / 2.0;
  endfunction

  task automatic clear_counts();
    mission_pulses = 0;
    pll_pulses = 0;
    shift_pulses = 0;
    capture_pulses = 0;
    first_capture_rise = 0;
    last_capture_fall = 0;
    first_capture_edge = 0;
    edge_mark = pll_edges;
  endtask

  // PLL edges since the last clear_counts, counted before the root follows the edge
  always @(posedge pll_clock) begin
    pll_edges++;
    pll_rise_time = $realtime;
    if (checking)
      pll_pulses++;
  end

  always @(clock) begin
    if (checking && clock !== 1'b0 && clock !== 1'b1) begin
      $error("%s: clock is %b at %0t", NAME, clock, $realtime);
      errors++;
    end

    // Rising edge: low phase and pulse spacing
    if (clock === 1'b1) begin
      if (checking && seen_fall) begin
        automatic real low_time = $realtime - last_fall;
        automatic real low_limit = (window == SHIFT && !previous_from_pll) ? SCAN_PERIOD / 2.0 : PLL_PERIOD / 2.0;
        if (low_time < narrowest_low)
          narrowest_low = low_time;
        if (low_time < low_limit - TOLERANCE) begin
          $error("%s: low phase of %0.1f ps before the edge at %0t, under %0.1f ps", NAME, low_time,
                 $realtime, low_limit);
          errors++;
        end
        if (window == CAPTURE && capture_pulses > 0) begin
          automatic real spacing = $realtime - last_rise;
          if (spacing > PLL_PERIOD + TOLERANCE || spacing < PLL_PERIOD - TOLERANCE) begin
            $error("%s: capture pulses %0.1f ps apart at %0t, not at the PLL period of %0.1f ps", NAME,
                   spacing, $realtime, PLL_PERIOD);
            errors++;
          end
        end
      end
      last_rise = $realtime;
      rise_edge = pll_edges - edge_mark;
      rise_window = window;
    end

    // Falling edge: high phase against its source
    if (clock === 1'b0 && last_rise > 0) begin
      automatic real high_time = $realtime - last_rise;
      automatic real expected = half_period(rise_window);
      if (checking && high_time < narrowest_high)
        narrowest_high = high_time;
      if (checking && (high_time < expected - TOLERANCE || high_time > expected + TOLERANCE)) begin
        $error("%s: pulse from %0t is %0.1f ps wide, expected %0.1f ps (%s)", NAME, last_rise, high_time,
               expected, (rise_window == SHIFT) ? "scan_clk" : "PLL clock");
        errors++;
      end
      if (checking) begin
        case (rise_window)
          MISSION: mission_pulses++;
          SHIFT: shift_pulses++;
          default: begin
            if (capture_pulses == 0) begin
              first_capture_rise = last_rise;
              first_capture_edge = rise_edge;
            end
            capture_pulses++;
            last_capture_fall = $realtime;
          end
        endcase
      end
      previous_from_pll = (rise_window != SHIFT);
      last_fall = $realtime;
      seen_fall = 1;
    end
  end

  // No scan_clk edge on the root while scan_en is low
  // The shift-mode constraints drop hold into the functional D inputs on this
  // premise. With zero delays a root edge is put down to the clocks that moved
  // in the same time step, so each change of the root while scan_en is low must
  // share its step with a PLL clock edge of the same direction and with no
  // scan_clk edge, and a change to x fails. The change is judged 1 fs later,
  // once the whole step has run, so the order of processes within it does not
  // matter.
  localparam realtime SETTLE = 0.001;

  realtime scan_edge_time = -1.0;
  logic previous_clock = 1'bx;
  int judged_root_edges = 0;
  int judged_scan_edges = 0;

  always @(negedge pll_clock)
    pll_fall_time = $realtime;

  always @(scan_clk)
    scan_edge_time = $realtime;

  always @(clock) begin
    if (scan_en !== 1'b1 && (previous_clock === 1'b0 || previous_clock === 1'b1))
      fork
        automatic logic old_level = previous_clock;
        automatic logic new_level = clock;
        automatic realtime edge_time = $realtime;
        begin
          #(SETTLE);
          judged_root_edges++;
          if (scan_edge_time == edge_time) begin
            $error("%s: scan_clk pulse on the root while scan_en is low, %b to %b at %0t on a scan_clk edge", NAME,
                   old_level, new_level, edge_time);
            errors++;
          end else if (!(new_level === 1'b1 && pll_rise_time == edge_time) &&
                       !(new_level === 1'b0 && pll_fall_time == edge_time)) begin
            $error("%s: scan_clk pulse on the root while scan_en is low, %b to %b at %0t on no PLL edge to match",
                   NAME, old_level, new_level, edge_time);
            errors++;
          end
        end
      join_none
    previous_clock = clock;
  end

  // Root low at each scan_clk rising edge, unless a PLL pulse is on
  always @(posedge scan_clk)
    if (scan_en !== 1'b1)
      fork
        automatic realtime edge_time = $realtime;
        begin
          #(SETTLE);
          judged_scan_edges++;
          if (clock !== 1'b0 && pll_clock !== 1'b1) begin
            $error("%s: scan_clk pulse on the root while scan_en is low, root at %b after the scan_clk edge at %0t",
                   NAME, clock, edge_time);
            errors++;
          end
        end
      join_none

endmodule
