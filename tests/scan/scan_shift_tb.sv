// Scan shift through every chain of the placed or routed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  // STITCHED_LENGTH, from the layout's chain list
  `include "chain_lengths.svh"

  localparam int CHAINS = 16;
  localparam int OCC_CHAIN = 15;
  localparam int OCC_CHAIN_LENGTH = 4;
  localparam int ALTERNATING = 64;
  localparam int EXTRA_SHIFTS = 128;
  localparam realtime SCAN_HALF = 5.0;

  logic core_clk = 1'b0;
  logic ch_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ch_rst_n = 1'b1;
  logic pclk_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire in_ready;
  wire llr_valid;
  wire [255:0] llr_data;
  wire [1:0] llr_slot;
  wire llr_last;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;

  summer_llr dut (
    .core_clk   (core_clk),
    .ch_clk     (ch_clk),
    .pclk       (pclk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .ch_rst_n   (ch_rst_n),
    .pclk_rst_n (pclk_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (128'd0),
    .in_slot    (2'd0),
    .in_rank    (4'd0),
    .in_column  (11'd0),
    .llr_valid  (llr_valid),
    .llr_ready  (1'b0),
    .llr_data   (llr_data),
    .llr_slot   (llr_slot),
    .llr_last   (llr_last),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq    (apb_irq)
  );

  // The PLL clocks keep running in shift; the OCCs must hold them off the domains.
  always #0.444 core_clk = ~core_clk;
  always #0.625 ch_clk = ~ch_clk;
  always #2.0 pclk = ~pclk;

  int length [CHAINS];
  bit inverts [CHAINS];
  int longest;
  int shifts;
  bit pattern [CHAINS][];
  int mismatches [CHAINS];
  int checked;
  int failed_chains;
  int flops;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain == OCC_CHAIN ? OCC_CHAIN_LENGTH : STITCHED_LENGTH[chain];
      // Each SDFH drives only QN, so a stitched chain inverts once per flop. The OCC
      // control bits are a plain shift register in the RTL.
      inverts[chain] = chain == OCC_CHAIN ? 1'b0 : length[chain] % 2 == 1;
    end
    longest = 0;
    flops = 0;
    foreach (length[chain]) begin
      if (length[chain] < 1) $fatal(1, "FAIL scan-sim: chain %0d has no flops in the chain list", chain);
      longest = length[chain] > longest ? length[chain] : longest;
      flops += length[chain];
    end
    shifts = longest + EXTRA_SHIFTS;

    // alternating bits first, then random ones
    foreach (pattern[chain]) begin
      pattern[chain] = new[shifts];
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        pattern[chain][bit_index] = bit_index < ALTERNATING ? (bit_index + chain) % 2 : $urandom_range(1);
      end
    end

    // Let the OCCs see test_mode and scan_en on their PLL clocks.
    #200;

    checked = 0;
    for (int cycle = 0; cycle < shifts; cycle++) begin
      foreach (pattern[chain]) scan_in[chain] = pattern[chain][cycle];
      #(SCAN_HALF) scan_clk = 1'b1;
      #(SCAN_HALF) scan_clk = 1'b0;

      // After edge cycle + 1 a chain of n flops shows the bit shifted in n - 1 edges before.
      foreach (pattern[chain]) begin
        int source;
        logic expected;
        source = cycle + 1 - length[chain];
        if (source < 0) continue;
        expected = pattern[chain][source] ^ inverts[chain];
        checked++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            $display("chain %0d (%0d flops): shift %0d gave %b, expected %b", chain, length[chain],
              cycle + 1, scan_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end
    end

    failed_chains = 0;
    foreach (mismatches[chain]) begin
      if (mismatches[chain]) begin
        failed_chains++;
        $display("chain %0d: %0d of %0d bits wrong", chain, mismatches[chain], shifts - length[chain] + 1);
      end
    end
    if (failed_chains) begin
      $error("FAIL scan-sim: %0d of %0d chains wrong, %0d flops, %0d shifts, longest chain %0d", failed_chains,
        CHAINS, flops, shifts, longest);
    end else begin
      $display("PASS scan-sim: %0d chains, %0d flops, %0d shifts, longest chain %0d, %0d bits checked", CHAINS,
        flops, shifts, longest, checked);
    end
    $finish;
  end

endmodule
