// Faulty OCC for the OCC simulation: the scan leg is enabled by test_mode alone, so scan_clk reaches the root with scan_en low
module occ (
  input  logic pll_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_enable,
  input  logic two_pulses,
  output logic clk_out
);

  logic test_stage1;
  logic test_active;
  logic scan_en_pll;
  logic capture_done;
  logic second_pending;
  logic first_pulse;
  logic next_enable;
  logic pulse_off;
  logic pulse_enable;
  logic scan_enable;
  logic pll_gated;
  logic scan_gated;

  // test_mode in the PLL domain
  // Both stages clear at once while test_mode is low, so the PLL leg opens
  // without waiting for any clock, and close only after two PLL edges.
  hold_low_reg u_test_stage1 (
    .clk    (pll_clk),
    .clear_n(test_mode),
    .d      (1'b1),
    .q      (test_stage1)
  );

  hold_low_reg u_test_stage2 (
    .clk    (pll_clk),
    .clear_n(test_mode),
    .d      (test_stage1),
    .q      (test_active)
  );

  // scan_en in the PLL domain
  sync_cell u_scan_en_sync (
    .clk(pll_clk),
    .d  (scan_en),
    .q  (scan_en_pll)
  );

  // capture pulse counter
  // capture_enable and two_pulses come from scan_clk flops that stand still
  // from before scan_en falls until after the pulses, so they are read here
  // only once the synchronized scan_en is low.
  always_ff @(posedge pll_clk) begin
    if (!test_active) begin
      capture_done <= 1'b1;
      second_pending <= 1'b0;
    end else if (scan_en_pll) begin
      capture_done <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      capture_done <= 1'b1;
      second_pending <= !capture_done && capture_enable && two_pulses;
    end
  end

  assign first_pulse = test_active && !scan_en_pll && !capture_done && capture_enable;
  assign next_enable = first_pulse || second_pending;

  // PLL gate enable
  // pulse_off is forced low while test_mode is low, which holds the PLL leg open.
  hold_low_reg u_pulse_off (
    .clk    (pll_clk),
    .clear_n(test_mode),
    .d      (test_active && !next_enable),
    .q      (pulse_off)
  );

  assign pulse_enable = !pulse_off;

  // gated legs
  clock_gate u_pll_gate (
    .clk        (pll_clk),
    .enable     (pulse_enable),
    .test_enable(1'b0),
    .gated_clk  (pll_gated)
  );

  assign scan_enable = test_mode;

  clock_gate u_scan_gate (
    .clk        (scan_clk),
    .enable     (scan_enable),
    .test_enable(1'b0),
    .gated_clk  (scan_gated)
  );

  // output OR
  // test_mode also cuts the scan leg here, so a scan_clk stopped high cannot
  // hold the output after test mode ends.
  AO21x2_ASAP7_75t_R u_clock_or (
    .A1(scan_gated),
    .A2(test_mode),
    .B (pll_gated),
    .Y (clk_out)
  );

endmodule
