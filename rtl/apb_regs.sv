// APB slave of Summer-LLR in the pclk domain.
// Every APB input is registered at its pin, and a transfer is decoded from the
// registered setup phase. IRQ_ENABLE, TABLE_LO writes, unmapped addresses and
// core accesses while the core is in reset are answered in the second access
// cycle. Every other access goes to the core over the bridge and is answered
// one cycle after the bridge's response.
module apb_regs (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        pclk_sync_rst_n,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  input  logic [3:0]  core_done,
  input  logic        core_error,
  input  logic        core_ready,
  output logic        request_valid,
  output logic        request_write,
  output logic [11:2] request_addr,
  output logic [63:0] request_wdata,
  input  logic        response_valid,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  localparam logic [8:0] IRQ_ENABLE_WORD = 9'd4;
  localparam logic [8:0] REGISTER_WORDS = 9'd12;

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:2] paddr_q;
  logic [31:0] pwdata_q;

  logic        waiting;
  logic        answered;
  logic [4:0]  irq_enable;
  logic [31:0] table_staging;
  logic [3:0]  done_sync;
  logic        error_sync;

  logic        start;
  logic        table_hit;
  logic        irq_enable_hit;
  logic        mapped;
  logic        local_access;
  logic        core_access;
  logic        answer_local;
  logic        answer_core;
  logic        answer;
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        pready_clear_n;

  // pin registers
  always_ff @(posedge pclk) begin
    psel_q <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // address decode
  assign table_hit = paddr_q[11];
  assign irq_enable_hit = !table_hit && (paddr_q[10:2] == IRQ_ENABLE_WORD);
  assign mapped = table_hit || (paddr_q[10:2] < REGISTER_WORDS);
  assign local_access = irq_enable_hit || (table_hit && !paddr_q[2] && pwrite_q);
  assign core_access = mapped && !local_access;

  // transfer start
  // A transfer starts from the registered setup phase. After a reset it may
  // also start from an access phase whose setup the reset hid, so the only
  // access phase that is ignored is the tail of one already answered.
  assign start = psel_q && !waiting && !(answered && penable_q);

  // answers
  assign answer_local = start && !(core_access && core_ready);
  assign answer_core = waiting && response_valid;
  assign answer = answer_local || answer_core;

  always_comb begin
    answer_error = 1'b0;
    answer_rdata = 32'd0;
    if (answer_core) begin
      answer_error = response_error;
      if (!pwrite_q) begin
        answer_rdata = response_rdata;
      end
    end else if (answer_local) begin
      answer_error = !mapped || core_access;
      if (irq_enable_hit && !pwrite_q) begin
        answer_rdata = {27'd0, irq_enable};
      end
    end
  end

  // bridge request
  assign request_valid = start && core_access && core_ready;
  assign request_write = pwrite_q;
  assign request_addr = paddr_q;
  assign request_wdata = (table_hit && paddr_q[2]) ? {pwdata_q, table_staging} : {32'd0, pwdata_q};

  // transfer state and local registers
  always_ff @(posedge pclk) begin
    if (!pclk_sync_rst_n) begin
      waiting <= 1'b0;
      answered <= 1'b0;
      irq_enable <= 5'd0;
      table_staging <= 32'd0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      if (request_valid) begin
        waiting <= 1'b1;
      end else if (answer_core) begin
        waiting <= 1'b0;
      end

      if (answer) begin
        answered <= 1'b1;
      end else if (!penable_q) begin
        answered <= 1'b0;
      end

      if (start && irq_enable_hit && pwrite_q) begin
        irq_enable <= pwdata_q[4:0];
      end
      if (start && table_hit && !paddr_q[2] && pwrite_q) begin
        table_staging <= pwdata_q;
      end

      apb_prdata <= answer_rdata;
      apb_pslverr <= answer && answer_error;
    end
  end

  // pready
  // Forced low as soon as the raw reset falls, so no transfer completes on
  // the edges before the synchronized reset takes hold.
  assign pready_clear_n = pclk_rst_n || test_mode;

  hold_low_reg u_pready_reg (
    .clk    (pclk),
    .clear_n(pready_clear_n),
    .d      (answer && pclk_sync_rst_n),
    .q      (apb_pready)
  );

  // interrupt
  for (genvar slot = 0; slot < 4; slot++) begin : gen_done_sync
    sync_cell u_sync (
      .clk(pclk),
      .d  (core_done[slot]),
      .q  (done_sync[slot])
    );
  end

  sync_cell u_error_sync (
    .clk(pclk),
    .d  (core_error),
    .q  (error_sync)
  );

  always_ff @(posedge pclk) begin
    if (!pclk_sync_rst_n) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= ((done_sync & irq_enable[3:0]) != 4'd0) || (error_sync && irq_enable[4]);
    end
  end

endmodule
