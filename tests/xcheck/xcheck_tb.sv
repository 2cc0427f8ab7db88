// Control outputs known after the minimum-length resets, from an unknown start
`timescale 1ps/1fs

module xcheck_tb;

  // core_clk's period in ps: 1.125 GHz, or the period that a file ahead of this
  // one defines for another grade (tests/occ/period_800.sv)
`ifdef XCHECK_CORE_PERIOD
  localparam real CORE_PERIOD = `XCHECK_CORE_PERIOD;
`else
  localparam real CORE_PERIOD = 888.889;
`endif
  localparam real CH_PERIOD = 1250.0;
  localparam real PCLK_PERIOD = 4000.0;
  localparam real SCAN_PERIOD = 10000.0;
  localparam real RESET_LENGTH = 40000.0;
  localparam real RESET_START = 20000.0;
  localparam real CHECK_LENGTH = 1200000.0;
  localparam int LANES = 64;
  localparam int SCAN_CHAINS = 16;
  localparam int REPORT_LIMIT = 10;

  logic core_clk = 1'b0;
  logic ch_clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ch_rst_n = 1'b1;
  logic pclk_rst_n = 1'b1;

  initial begin
    #(211.0);
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(97.0);
    forever #(CH_PERIOD / 2.0) ch_clk = ~ch_clk;
  end

  initial begin
    #(1013.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    #(2477.0);
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // Quiet inputs, mission mode
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic [1:0] in_slot = '0;
  logic [3:0] in_rank = '0;
  logic [10:0] in_column = '0;
  logic llr_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  logic [SCAN_CHAINS-1:0] scan_out;
  logic in_ready;
  logic llr_valid;
  logic [4*LANES-1:0] llr_data;
  logic [1:0] llr_slot;
  logic llr_last;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  summer_llr #(.LANES(LANES), .SCAN_CHAINS(SCAN_CHAINS)) dut (
    .core_clk(core_clk),
    .ch_clk(ch_clk),
    .pclk(pclk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .ch_rst_n(ch_rst_n),
    .pclk_rst_n(pclk_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_slot(in_slot),
    .in_rank(in_rank),
    .in_column(in_column),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_slot(llr_slot),
    .llr_last(llr_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq)
  );

  // Sampling in the middle of each cycle avoids races with the outputs' own edge
  bit checking = 1'b0;
  int samples = 0;
  int unknown_samples = 0;
  string first_unknown = "";
  int unknown_by_output [string];

  task automatic sample(string name, logic [SCAN_CHAINS-1:0] value, string clock_name);
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_by_output.exists(name))
        unknown_by_output[name]++;
      else
        unknown_by_output[name] = 1;
      if (first_unknown == "")
        first_unknown = $sformatf("%s = %b at %0t ps", name, value, $realtime / 1000.0);
      if (unknown_samples <= REPORT_LIMIT)
        $error("%s is %b at %0t ps (%s cycle)", name, value, $realtime / 1000.0, clock_name);
    end
  endtask

  always @(negedge ch_clk)
    if (checking)
      sample("in_ready", in_ready, "ch_clk");

  always @(negedge core_clk)
    if (checking) begin
      sample("llr_valid", llr_valid, "core_clk");
      sample("llr_last", llr_last, "core_clk");
      sample("llr_slot", llr_slot, "core_clk");
      sample("scan_out", scan_out, "core_clk");
    end

  always @(negedge pclk)
    if (checking) begin
      sample("apb_pready", apb_pready, "pclk");
      sample("apb_pslverr", apb_pslverr, "pclk");
      sample("apb_irq", apb_irq, "pclk");
    end

  always @(negedge scan_clk)
    if (checking)
      sample("scan_out", scan_out, "scan_clk");

  // Resets at their minimum length. +skip_reset=NAME leaves one reset high.
  string skipped = "";
  string listing = "";

  initial begin
    void'($value$plusargs("skip_reset=%s", skipped));
    #(RESET_START);
    core_rst_n = (skipped == "core_rst_n");
    ch_rst_n = (skipped == "ch_rst_n");
    pclk_rst_n = (skipped == "pclk_rst_n");
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ch_rst_n = 1'b1;
    pclk_rst_n = 1'b1;
    checking = 1'b1;
    #(CHECK_LENGTH);
    checking = 1'b0;

    foreach (unknown_by_output[name])
      listing = {listing, $sformatf(" %s (%0d)", name, unknown_by_output[name])};

    if (samples == 0)
      $error("FAIL xcheck: no samples taken");
    else if (unknown_samples == 0)
      $display("PASS xcheck: 0 unknown of %0d samples of the control outputs over %0.0f ns after %0.0f ns resets%s",
               samples, CHECK_LENGTH / 1000.0, RESET_LENGTH / 1000.0,
               (skipped == "") ? "" : {" (", skipped, " not applied)"});
    else
      $error("FAIL xcheck: %0d unknown of %0d samples after %0.0f ns resets%s, on%s, first %s", unknown_samples,
             samples, RESET_LENGTH / 1000.0, (skipped == "") ? "" : {" (", skipped, " not applied)"}, listing,
             first_unknown);
    $finish;
  end

endmodule
