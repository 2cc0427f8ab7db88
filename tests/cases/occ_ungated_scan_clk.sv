// Faulty OCC for the OCC simulation: scan_clk is not gated by scan_en, so a capture pulse for the pclk domain leaks
module occ (input logic pll_clk, input logic scan_clk, input logic test_mode, input logic scan_en,
            input logic capture_enable, input logic two_pulses, output logic clk_out);

  logic mission_q;
  logic scan_en_stage1_q;
  logic scan_en_stage2_q;
  logic scan_en_stage3_q;
  logic [1:0] count_q;
  logic scan_enable_latch;
  logic pll_enable_latch;

  always_ff @(negedge pll_clk or negedge test_mode)
    if (!test_mode)
      mission_q <= 1'b1;
    else
      mission_q <= 1'b0;

  always_ff @(posedge pll_clk) begin
    scan_en_stage1_q <= scan_en;
    scan_en_stage2_q <= scan_en_stage1_q;
    scan_en_stage3_q <= scan_en_stage2_q;
  end

  // Capture counter
  always_ff @(posedge pll_clk)
    if (!test_mode || scan_en_stage2_q)
      count_q <= 2'd0;
    else if (scan_en_stage3_q && !scan_en_stage2_q)
      count_q <= capture_enable ? (two_pulses ? 2'd2 : 2'd1) : 2'd0;
    else if (count_q != 2'd0)
      count_q <= count_q - 2'd1;

  always_latch
    if (!scan_clk)
      scan_enable_latch = test_mode;

  always_latch
    if (!pll_clk)
      pll_enable_latch = (count_q != 2'd0);

  assign clk_out = mission_q ? pll_clk : ((scan_clk & scan_enable_latch) | (pll_clk & pll_enable_latch));

endmodule
