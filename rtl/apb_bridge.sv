// Request and response crossing between the APB slave (pclk) and the core register bus (core_clk).
// The pclk side holds one request in registers and raises a request level;
// the core side sees it through a synchronizer, copies the held request into
// core registers, pulses creg_valid and raises an acknowledge level once the
// core answers. The pclk side copies the held answer when the acknowledge
// arrives and drops its request, and the core side then drops the acknowledge
// (a four-phase handshake), so every data word is stable while it is sampled.
module apb_bridge (
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        pclk_sync_rst_n,
  input  logic        test_mode,
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [11:2] request_addr,
  input  logic [63:0] request_wdata,
  output logic        response_valid,
  output logic [31:0] response_rdata,
  output logic        response_error,
  output logic        core_ready,
  input  logic        core_clk,
  input  logic        core_sync_rst_n,
  output logic        creg_valid,
  output logic        creg_write,
  output logic [11:2] creg_addr,
  output logic [63:0] creg_wdata,
  input  logic        creg_ack,
  input  logic [31:0] creg_rdata,
  input  logic        creg_err
);

  logic        hold_write;
  logic [11:2] hold_addr;
  logic [63:0] hold_wdata;
  logic        pending;
  logic        request_level;
  logic        ack_sync;

  logic        request_sync;
  logic        pclk_copy_rst_n;
  logic        core_side_rst_n;
  logic        core_start;
  logic        busy;
  logic        ack_level;
  logic [31:0] core_rdata_hold;
  logic        core_error_hold;

  // pclk side: held request
  always_ff @(posedge pclk) begin
    if (request_valid) begin
      hold_write <= request_write;
      hold_addr <= request_addr;
      hold_wdata <= request_wdata;
    end
  end

  // pclk side: handshake
  // The request level rises a cycle after the held request is loaded, and
  // only once the previous acknowledge has fallen. A core reset seen while a
  // request is open ends it with an error, since the core will not answer.
  always_ff @(posedge pclk) begin
    if (!pclk_sync_rst_n) begin
      pending <= 1'b0;
      request_level <= 1'b0;
      response_valid <= 1'b0;
      response_rdata <= 32'd0;
      response_error <= 1'b0;
    end else begin
      response_valid <= 1'b0;
      if (request_valid) begin
        pending <= 1'b1;
      end else if (request_level && ack_sync) begin
        pending <= 1'b0;
        request_level <= 1'b0;
        response_valid <= 1'b1;
        response_rdata <= core_rdata_hold;
        response_error <= core_error_hold;
      end else if (pending && !core_ready) begin
        pending <= 1'b0;
        request_level <= 1'b0;
        response_valid <= 1'b1;
        response_rdata <= 32'd0;
        response_error <= 1'b1;
      end else if (pending && !request_level && !ack_sync) begin
        request_level <= 1'b1;
      end
    end
  end

  sync_cell u_ack_sync (
    .clk(pclk),
    .d  (ack_level),
    .q  (ack_sync)
  );

  // core reset as seen in pclk
  sync_cell u_core_ready_sync (
    .clk(pclk),
    .d  (core_sync_rst_n),
    .q  (core_ready)
  );

  // core side: resets
  reset_sync u_pclk_rst_copy (
    .clk      (core_clk),
    .rst_n_in (pclk_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pclk_copy_rst_n)
  );

  assign core_side_rst_n = core_sync_rst_n && pclk_copy_rst_n;

  // core side: handshake
  sync_cell u_request_sync (
    .clk(core_clk),
    .d  (request_level),
    .q  (request_sync)
  );

  assign core_start = request_sync && !ack_level && !busy;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      busy <= 1'b0;
      ack_level <= 1'b0;
      creg_valid <= 1'b0;
    end else begin
      creg_valid <= core_start;
      if (core_start) begin
        busy <= 1'b1;
      end else if (creg_ack) begin
        busy <= 1'b0;
      end
      if (busy && creg_ack) begin
        ack_level <= 1'b1;
      end else if (!request_sync) begin
        ack_level <= 1'b0;
      end
    end
  end

  // core side: request copy and held answer
  always_ff @(posedge core_clk) begin
    if (core_start) begin
      creg_write <= hold_write;
      creg_addr <= hold_addr;
      creg_wdata <= hold_wdata;
    end
    if (busy && creg_ack) begin
      core_rdata_hold <= creg_rdata;
      core_error_hold <= creg_err;
    end
  end

endmodule
