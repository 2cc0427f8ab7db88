// Core side of the register bus.
// A request from the bridge is held for one cycle and then carried out:
// commands and status accesses finish at once, and table accesses wait for
// the table memory, which the mapper's fetch may hold. The acknowledge and the
// read data are registered.
module core_regs (
  input  logic        clk,
  input  logic        reset_n,

  // register bus
  input  logic        creg_valid,
  input  logic        creg_write,
  input  logic [11:2] creg_addr,
  input  logic [63:0] creg_wdata,
  output logic        creg_ack,
  output logic [31:0] creg_rdata,
  output logic        creg_err,
  output logic [3:0]  core_done,
  output logic        core_error,

  // tracker status
  input  logic [7:0]  slot_states,
  input  logic        ingress_empty,
  input  logic [3:0]  done,
  input  logic [2:0]  error,
  input  logic [19:0] error_tag,
  input  logic [15:0] drop_count,
  input  logic [59:0] rank_mask,

  // tracker commands
  output logic        arm_valid,
  output logic [1:0]  arm_slot,
  output logic [3:0]  arm_read_count,
  output logic [7:0]  arm_table,
  output logic        abort_valid,
  output logic [1:0]  abort_slot,
  output logic [3:0]  done_clear,
  output logic [2:0]  error_clear,
  output logic        arm_refused,
  output logic        abort_refused,

  // table memory
  output logic        access_request,
  output logic        access_write,
  output logic [7:0]  access_index,
  output logic [63:0] access_data,
  input  logic        access_grant,
  input  logic [63:0] table_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;

  localparam logic [8:0] ARM = 9'd0;
  localparam logic [8:0] ABORT = 9'd1;
  localparam logic [8:0] SLOT_STATE = 9'd2;
  localparam logic [8:0] DONE = 9'd3;
  localparam logic [8:0] ERROR = 9'd5;
  localparam logic [8:0] ERROR_TAG = 9'd6;
  localparam logic [8:0] DROP_COUNT = 9'd7;

  // request register
  logic        busy_q;
  logic        table_wait_q;
  logic        write_q;
  logic [11:2] address_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (creg_valid && !busy_q) begin
      write_q <= creg_write;
      address_q <= creg_addr;
      data_q <= creg_wdata;
    end
  end

  // decode
  logic       table_access;
  logic       table_upper;
  logic [8:0] word;
  logic       register_access;
  logic       table_done;
  logic       finish;

  assign table_access = address_q[11];
  assign table_upper = address_q[2];
  assign word = address_q[10:2];
  assign register_access = busy_q & !table_wait_q & !table_access;

  // Table writes reach the core for TABLE_HI only, with the staging register
  // in the lower half of the data.
  assign access_request = busy_q & !table_wait_q & table_access & !(write_q & !table_upper);
  assign access_write = write_q;
  assign access_index = address_q[10:3];
  assign access_data = data_q;

  assign table_done = busy_q & !table_wait_q & table_access & (access_grant | (write_q & !table_upper));
  assign finish = register_access | (table_done & write_q) | table_wait_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      table_wait_q <= 1'b0;
    end else begin
      if (creg_valid && !busy_q) begin
        busy_q <= 1'b1;
      end else if (finish) begin
        busy_q <= 1'b0;
      end
      table_wait_q <= table_done & !write_q;
    end
  end

  // commands
  logic [1:0] target_slot;
  logic [1:0] target_state;
  logic       arm_write;
  logic       abort_write;

  assign target_slot = data_q[1:0];
  assign target_state = slot_states[2*target_slot +: 2];
  assign arm_write = register_access & write_q & (word == ARM);
  assign abort_write = register_access & write_q & (word == ABORT);

  assign arm_refused = arm_write & ((data_q[11:8] == 4'd0) | (target_state != IDLE));
  assign arm_valid = arm_write & !arm_refused;
  assign arm_slot = target_slot;
  assign arm_read_count = data_q[11:8];
  assign arm_table = data_q[23:16];

  assign abort_refused = abort_write & (target_state != FILLING);
  assign abort_valid = abort_write & !abort_refused;
  assign abort_slot = target_slot;

  assign done_clear = (register_access & write_q & (word == DONE)) ? data_q[3:0] : 4'd0;
  assign error_clear = (register_access & write_q & (word == ERROR)) ? data_q[2:0] : 3'd0;

  // read data
  logic [31:0] register_data;

  always_comb begin
    register_data = 32'd0;
    if (!write_q) begin
      case (word)
        SLOT_STATE: register_data = {23'd0, ingress_empty, slot_states};
        DONE: register_data = {28'd0, done};
        ERROR: register_data = {29'd0, error};
        ERROR_TAG: register_data = {5'd0, error_tag[19:17], 5'd0, error_tag[16:6], error_tag[5:2], 2'd0, error_tag[1:0]};
        DROP_COUNT: register_data = {16'd0, drop_count};
        9'd8: register_data = {17'd0, rank_mask[14:0]};
        9'd9: register_data = {17'd0, rank_mask[29:15]};
        9'd10: register_data = {17'd0, rank_mask[44:30]};
        9'd11: register_data = {17'd0, rank_mask[59:45]};
        default: register_data = 32'd0;
      endcase
    end
  end

  // acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      creg_ack <= 1'b0;
      creg_err <= 1'b0;
      creg_rdata <= 32'd0;
    end else begin
      creg_ack <= finish;
      creg_err <= arm_refused | abort_refused;
      if (table_wait_q) begin
        creg_rdata <= table_upper ? table_data[63:32] : table_data[31:0];
      end else if (register_access) begin
        creg_rdata <= register_data;
      end else begin
        creg_rdata <= 32'd0;
      end
    end
  end

  assign core_done = done;

  // error level for the pclk synchronizer
  // Registered, since an OR of flops in front of a synchronizer could glitch into it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_error <= 1'b0;
    end else begin
      core_error <= (error != 3'd0);
    end
  end

endmodule
