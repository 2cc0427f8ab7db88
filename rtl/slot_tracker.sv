// State of the four codeword slots and the error record.
// Each slot keeps its state, read count and table index, a beat count for
// each of its 15 ranks and an arrival count for each of its 128 columns. A
// slot completes when all its columns hold the read count and no accepted beat
// of it is still on its way to a bank, and complete slots queue for the mapper
// in the order in which they completed.
module slot_tracker (
  input  logic        clk,
  input  logic        reset_n,

  // lookup
  input  logic [1:0]  lookup_slot,
  input  logic [3:0]  lookup_rank,
  input  logic [6:0]  lookup_column,
  output logic [3:0]  lookup_column_count,
  output logic [7:0]  lookup_rank_count,

  // check result
  input  logic        accept,
  input  logic        drop,
  input  logic [1:0]  check_slot,
  input  logic [3:0]  check_rank,
  input  logic [6:0]  check_column,
  input  logic [3:0]  new_column_count,
  input  logic [7:0]  new_rank_count,
  input  logic        column_done,
  input  logic [19:0] drop_tag,

  // write retired in a bank
  input  logic        retire_valid,
  input  logic [1:0]  retire_slot,

  // commands
  input  logic        arm_valid,
  input  logic [1:0]  arm_slot,
  input  logic [3:0]  arm_read_count,
  input  logic [7:0]  arm_table,
  input  logic        abort_valid,
  input  logic [1:0]  abort_slot,
  input  logic [3:0]  done_clear,
  input  logic [2:0]  error_clear,
  input  logic        arm_refused,
  input  logic        abort_refused,

  // mapper
  output logic        queue_valid,
  output logic [1:0]  queue_slot,
  output logic [7:0]  queue_table,
  input  logic        map_start,
  input  logic        map_release,
  input  logic [1:0]  map_release_slot,

  // pipeline
  input  logic        pipeline_idle,

  // status
  output logic [7:0]  slot_states,
  output logic [15:0] read_counts,
  output logic [3:0]  done,
  output logic [2:0]  error,
  output logic [19:0] error_tag,
  output logic [15:0] drop_count,
  output logic [59:0] rank_mask,
  output logic        ingress_empty
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;
  localparam logic [1:0] MAPPING = 2'd3;

  logic [1:0] state [4];
  logic [3:0] read_count [4];
  logic [7:0] table_index [4];
  logic [7:0] columns_done [4];
  logic [3:0] pending [4];
  logic [3:0] complete_ready_q;

  // column arrival counts
  // They need no reset because an arm clears them and only a filling slot's
  // counts are ever used.
  logic [3:0] column_count [512];

  for (genvar i = 0; i < 512; i++) begin : gen_column
    always_ff @(posedge clk) begin
      if (arm_valid && arm_slot == 2'(i / 128)) begin
        column_count[i] <= 4'd0;
      end else if (accept && {check_slot, check_column} == 9'(i)) begin
        column_count[i] <= new_column_count;
      end
    end
  end

  assign lookup_column_count = column_count[{lookup_slot, lookup_column}];

  // rank beat counts
  // Rank 15 has no counter, so its entry of the lookup reads 0.
  logic [7:0] rank_count [64];

  for (genvar i = 0; i < 64; i++) begin : gen_rank
    if (i % 16 == 15) begin : gen_none
      assign rank_count[i] = 8'd0;
    end else begin : gen_count
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          rank_count[i] <= 8'd0;
        end else if (arm_valid && arm_slot == 2'(i / 16)) begin
          rank_count[i] <= 8'd0;
        end else if (accept && {check_slot, check_rank} == 6'(i)) begin
          rank_count[i] <= new_rank_count;
        end
      end
      assign rank_mask[15 * (i / 16) + i % 16] = rank_count[i][7];
    end
  end

  assign lookup_rank_count = rank_count[{lookup_slot, lookup_rank}];

  // completion queue
  logic [1:0] queue_entry [4];
  logic [2:0] queue_write_q;
  logic [2:0] queue_read_q;
  logic       complete_valid;
  logic [1:0] complete_slot;

  always_comb begin
    complete_valid = 1'b0;
    complete_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (complete_ready_q[s] && state[s] == FILLING && !(abort_valid && abort_slot == 2'(s))) begin
        complete_valid = 1'b1;
        complete_slot = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete_valid) begin
      queue_entry[queue_write_q[1:0]] <= complete_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write_q <= 3'd0;
      queue_read_q <= 3'd0;
    end else begin
      if (complete_valid) begin
        queue_write_q <= queue_write_q + 3'd1;
      end
      if (map_start) begin
        queue_read_q <= queue_read_q + 3'd1;
      end
    end
  end

  assign queue_valid = (queue_write_q != queue_read_q);
  assign queue_slot = queue_entry[queue_read_q[1:0]];
  assign queue_table = table_index[queue_slot];

  // slot state
  for (genvar s = 0; s < 4; s++) begin : gen_slot
    logic armed;
    logic aborted;
    logic accepted;
    logic retired;

    assign armed = arm_valid && arm_slot == 2'(s);
    assign aborted = abort_valid && abort_slot == 2'(s);
    assign accepted = accept && check_slot == 2'(s);
    assign retired = retire_valid && retire_slot == 2'(s);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state[s] <= IDLE;
      end else if (armed) begin
        state[s] <= FILLING;
      end else if (aborted) begin
        state[s] <= IDLE;
      end else if (complete_valid && complete_slot == 2'(s)) begin
        state[s] <= COMPLETE;
      end else if (map_start && queue_slot == 2'(s)) begin
        state[s] <= MAPPING;
      end else if (map_release && map_release_slot == 2'(s)) begin
        state[s] <= IDLE;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_count[s] <= 4'd0;
        table_index[s] <= 8'd0;
      end else if (armed) begin
        read_count[s] <= arm_read_count;
        table_index[s] <= arm_table;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n || armed) begin
        columns_done[s] <= 8'd0;
      end else if (accepted && column_done) begin
        columns_done[s] <= columns_done[s] + 8'd1;
      end
    end

    // Pending writes are not cleared at an arm, because the beats of an
    // aborted codeword still retire after it.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        pending[s] <= 4'd0;
      end else if (accepted && !retired) begin
        pending[s] <= pending[s] + 4'd1;
      end else if (retired && !accepted) begin
        pending[s] <= pending[s] - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        complete_ready_q[s] <= 1'b0;
      end else begin
        complete_ready_q[s] <= (state[s] == FILLING) && columns_done[s][7] && (pending[s] == 4'd0) && !armed;
      end
    end

    assign slot_states[2*s +: 2] = state[s];
    assign read_counts[4*s +: 4] = read_count[s];
  end

  // done
  logic [3:0] release_mask;

  assign release_mask = map_release ? (4'd1 << map_release_slot) : 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 4'd0;
    end else begin
      done <= (done & ~done_clear) | release_mask;
    end
  end

  // error record
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error <= 3'd0;
    end else begin
      error[0] <= (error[0] & !error_clear[0]) | drop;
      error[1] <= (error[1] & !error_clear[1]) | arm_refused;
      error[2] <= (error[2] & !error_clear[2]) | abort_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_tag <= 20'd0;
    end else if (drop && !error[0]) begin
      error_tag <= drop_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_count <= 16'd0;
    end else if (drop && drop_count != 16'hffff) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // ingress empty
  logic none_pending;

  assign none_pending = (pending[0] == 4'd0) && (pending[1] == 4'd0) && (pending[2] == 4'd0) && (pending[3] == 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_empty <= 1'b0;
    end else begin
      ingress_empty <= pipeline_idle && none_pending;
    end
  end

endmodule
