// Mapper control: one complete slot at a time, in completion order.
// It takes the head of the completion queue, fetches the slot's table into
// both halves, then asks the scheduler for the slot's 128 column reads, each
// against free room for its beats in the output path. After the last column
// read is granted the slot is released to idle. The control part of the LLR
// bus (llr_valid, llr_slot, llr_last) runs its own copy of the output path.
module mapper_ctrl #(
  parameter int LANES = 64
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       core_rst_n,
  input  logic       test_mode,

  // completion queue
  input  logic       queue_valid,
  input  logic [1:0] queue_slot,
  input  logic [7:0] queue_table,
  output logic       map_start,
  output logic       map_release,
  output logic [1:0] map_release_slot,

  // table fetch
  output logic       fetch_valid,
  output logic [7:0] fetch_index,
  output logic       table_load,

  // scheduler
  output logic       map_request,
  output logic       map_group,
  output logic [7:0] map_address,
  input  logic       map_grant,

  // halves
  output logic       column_strobe,
  output logic       column_group,

  // pins
  input  logic       llr_ready,
  output logic       llr_valid,
  output logic [1:0] llr_slot,
  output logic       llr_last
);

  localparam int BEATS = 128 / LANES;
  localparam int CREDITS = 8 + BEATS;

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    LOAD,
    READ,
    DRAIN
  } state_t;

  state_t     state_q;
  logic [1:0] slot_q;
  logic [7:0] table_index_q;
  logic [6:0] column_q;
  logic [4:0] credits_q;
  logic [1:0] spacing_q;
  logic [2:0] drain_q;
  logic       ready_q;
  logic       valid_q;
  logic       taken;
  logic       last_column;
  logic       output_valid;
  logic       output_valid_next;

  assign map_start = (state_q == IDLE) & queue_valid;
  assign fetch_valid = (state_q == FETCH);
  assign fetch_index = table_index_q;
  assign map_request = (state_q == READ) & (credits_q >= 5'(BEATS)) & (spacing_q == 2'd0);
  assign map_group = column_q[0];
  assign map_address = {slot_q, column_q[6:1]};
  assign last_column = (column_q == 7'd127);
  assign taken = ready_q & valid_q;

  // sequence
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      column_q <= 7'd0;
      drain_q <= 3'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (queue_valid) begin
            state_q <= FETCH;
          end
        end
        FETCH: begin
          state_q <= LOAD;
        end
        LOAD: begin
          state_q <= READ;
          column_q <= 7'd0;
        end
        READ: begin
          if (map_grant) begin
            column_q <= column_q + 7'd1;
            if (last_column) begin
              state_q <= DRAIN;
              drain_q <= 3'(BEATS + 1);
            end
          end
        end
        default: begin
          if (drain_q == 3'd0) begin
            state_q <= IDLE;
          end else begin
            drain_q <= drain_q - 3'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (map_start) begin
      slot_q <= queue_slot;
      table_index_q <= queue_table;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_load <= 1'b0;
      map_release <= 1'b0;
    end else begin
      table_load <= fetch_valid;
      map_release <= map_grant & last_column;
    end
  end

  always_ff @(posedge clk) begin
    map_release_slot <= slot_q;
  end

  // credits and spacing
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_q <= 5'(CREDITS);
      spacing_q <= 2'd0;
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      credits_q <= credits_q - (map_grant ? 5'(BEATS) : 5'd0) + {4'd0, taken};
      if (map_grant) begin
        spacing_q <= 2'(BEATS - 1);
      end else if (spacing_q != 2'd0) begin
        spacing_q <= spacing_q - 2'd1;
      end
      ready_q <= llr_ready;
      valid_q <= output_valid;
    end
  end

  // column strobe to the halves
  logic column_last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      column_strobe <= 1'b0;
    end else begin
      column_strobe <= map_grant;
    end
  end

  always_ff @(posedge clk) begin
    column_group <= column_q[0];
    column_last_q <= last_column;
  end

  // control beats, in step with the halves
  logic       strobe1_q;
  logic       strobe2_q;
  logic       last1_q;
  logic       last2_q;
  logic [1:0] slot1_q;
  logic [1:0] slot2_q;
  logic [2:0] beats_left_q;
  logic       beat_last_q;
  logic [1:0] beat_slot_q;
  logic       mapping;

  assign mapping = (beats_left_q != 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe1_q <= 1'b0;
      strobe2_q <= 1'b0;
      beats_left_q <= 3'd0;
    end else begin
      strobe1_q <= column_strobe;
      strobe2_q <= strobe1_q;
      if (strobe2_q) begin
        beats_left_q <= 3'(BEATS);
      end else if (mapping) begin
        beats_left_q <= beats_left_q - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot1_q <= map_release_slot;
    last1_q <= column_last_q;
    slot2_q <= slot1_q;
    last2_q <= last1_q;
    if (strobe2_q) begin
      beat_slot_q <= slot2_q;
      beat_last_q <= last2_q;
    end
  end

  // control output path
  logic [2:0] control_out;
  logic       valid_clear_n;

  llr_output #(
    .WIDTH     (3),
    .DEPTH     (8 + BEATS - 2),
    .RESET_DATA(1'b1)
  ) u_output (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (mapping),
    .push_data        ({beat_slot_q, beat_last_q & (beats_left_q == 3'd1)}),
    .llr_ready        (llr_ready),
    .output_data      (control_out),
    .output_valid     (output_valid),
    .output_valid_next(output_valid_next)
  );

  assign llr_slot = control_out[2:1];
  assign llr_last = control_out[0];
  assign valid_clear_n = core_rst_n | test_mode;

  hold_low_reg u_valid_reg (
    .clk    (clk),
    .clear_n(valid_clear_n),
    .d      (output_valid_next & reset_n),
    .q      (llr_valid)
  );

endmodule
