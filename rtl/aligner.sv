// Tag check of each beat, in two core_clk stages behind the ingress FIFO.
// The first stage looks up the column arrival count and the rank beat count
// in the slot tracker, and the second checks the tag against the slot's live
// state and read count, then either passes the beat to the scheduler window
// or drops it with its cause. The tracker's counts are written a cycle later
// from an update register, so a lookup takes a newer count from the check
// stage or from the update register where either holds the same counter.
module aligner (
  input  logic         clk,
  input  logic         reset_n,

  // FIFO head
  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic [1:0]   head_slot,
  input  logic [3:0]   head_rank,
  input  logic [10:0]  head_column,
  output logic         pop,

  // tracker lookup
  output logic [1:0]   lookup_slot,
  output logic [3:0]   lookup_rank,
  output logic [6:0]   lookup_column,
  input  logic [3:0]   lookup_column_count,
  input  logic [7:0]   lookup_rank_count,
  input  logic [7:0]   slot_states,
  input  logic [15:0]  read_counts,
  input  logic         arm_valid,
  input  logic [1:0]   arm_slot,

  // tracker update, registered
  output logic         accept,
  output logic         drop,
  output logic [1:0]   check_slot,
  output logic [3:0]   check_rank,
  output logic [6:0]   check_column,
  output logic [3:0]   new_column_count,
  output logic [7:0]   new_rank_count,
  output logic         column_done,
  output logic [19:0]  drop_tag,

  // scheduler window
  input  logic         window_full,
  output logic         beat_push,
  output logic         beat_load,
  output logic [1:0]   beat_slot,
  output logic [6:0]   beat_column,
  output logic         beat_first,
  output logic [127:0] beat_data,

  output logic         idle
);

  localparam logic [1:0] FILLING = 2'd1;

  // lookup stage
  logic         lookup_valid_q;
  logic [127:0] lookup_data_q;
  logic [1:0]   lookup_slot_q;
  logic [3:0]   lookup_rank_q;
  logic [10:0]  lookup_byte_column_q;

  // check stage
  logic         check_valid_q;
  logic [127:0] check_data_q;
  logic [1:0]   check_slot_q;
  logic [3:0]   check_rank_q;
  logic [10:0]  check_byte_column_q;
  logic [3:0]   check_column_count_q;
  logic [7:0]   check_rank_count_q;

  logic check_go;
  logic lookup_go;

  assign check_go = check_valid_q & !window_full;
  assign lookup_go = lookup_valid_q & (!check_valid_q | check_go);
  assign pop = !lookup_valid_q | lookup_go;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid_q <= 1'b0;
    end else if (pop) begin
      lookup_valid_q <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      lookup_data_q <= head_data;
      lookup_slot_q <= head_slot;
      lookup_rank_q <= head_rank;
      lookup_byte_column_q <= head_column;
    end
  end

  assign lookup_slot = lookup_slot_q;
  assign lookup_rank = lookup_rank_q;
  assign lookup_column = lookup_byte_column_q[10:4];

  // check
  logic [1:0] state;
  logic [3:0] read_count;
  logic       misaligned;
  logic       not_filling;
  logic       bad_rank;
  logic       rank_full;
  logic       column_full;
  logic [2:0] cause;

  assign state = slot_states[2*check_slot_q +: 2];
  assign read_count = read_counts[4*check_slot_q +: 4];

  assign misaligned = (check_byte_column_q[3:0] != 4'd0);
  assign not_filling = (state != FILLING);
  assign bad_rank = (check_rank_q == 4'd15) | (check_rank_q >= read_count);
  assign rank_full = check_rank_count_q[7];
  assign column_full = (check_column_count_q >= read_count);

  always_comb begin
    if (misaligned) begin
      cause = 3'd1;
    end else if (not_filling) begin
      cause = 3'd2;
    end else if (bad_rank) begin
      cause = 3'd3;
    end else if (rank_full) begin
      cause = 3'd4;
    end else if (column_full) begin
      cause = 3'd5;
    end else begin
      cause = 3'd0;
    end
  end

  logic       passed;
  logic [3:0] column_count_plus;
  logic [7:0] rank_count_plus;

  assign passed = check_go & (cause == 3'd0);
  assign column_count_plus = check_column_count_q + 4'd1;
  assign rank_count_plus = check_rank_count_q + 8'd1;

  // The window loads its data on every check and keeps it only for a passed
  // beat, so the cause logic reaches the valid bit alone.
  assign beat_push = passed;
  assign beat_load = check_go;
  assign beat_slot = check_slot_q;
  assign beat_column = check_byte_column_q[10:4];
  assign beat_first = (check_column_count_q == 4'd0);
  assign beat_data = check_data_q;

  // update register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept <= 1'b0;
      drop <= 1'b0;
    end else begin
      accept <= passed;
      drop <= check_go & (cause != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (check_go) begin
      check_slot <= check_slot_q;
      check_rank <= check_rank_q;
      check_column <= check_byte_column_q[10:4];
      new_column_count <= column_count_plus;
      new_rank_count <= rank_count_plus;
      column_done <= (column_count_plus == read_count);
      drop_tag <= {cause, check_byte_column_q, check_rank_q, check_slot_q};
    end
  end

  // count bypass
  // The lookup misses the counts of the two beats ahead, which the tracker
  // writes at the end of this cycle and the next, and an arm in this cycle
  // clears the slot's counts, so all three are applied here.
  logic same_slot_check;
  logic same_slot_update;
  logic column_from_check;
  logic column_from_update;
  logic rank_from_check;
  logic rank_from_update;
  logic armed_lookup;
  logic armed_check;
  logic [3:0] column_count_next;
  logic [7:0] rank_count_next;

  assign same_slot_check = passed & (lookup_slot_q == check_slot_q);
  assign same_slot_update = accept & (lookup_slot_q == check_slot);
  assign column_from_check = same_slot_check & (lookup_byte_column_q[10:4] == check_byte_column_q[10:4]);
  assign column_from_update = same_slot_update & (lookup_byte_column_q[10:4] == check_column);
  assign rank_from_check = same_slot_check & (lookup_rank_q == check_rank_q);
  assign rank_from_update = same_slot_update & (lookup_rank_q == check_rank);
  assign armed_lookup = arm_valid & (arm_slot == lookup_slot_q);
  assign armed_check = arm_valid & (arm_slot == check_slot_q);

  always_comb begin
    if (armed_lookup) begin
      column_count_next = 4'd0;
    end else if (column_from_check) begin
      column_count_next = column_count_plus;
    end else if (column_from_update) begin
      column_count_next = new_column_count;
    end else begin
      column_count_next = lookup_column_count;
    end
  end

  always_comb begin
    if (armed_lookup) begin
      rank_count_next = 8'd0;
    end else if (rank_from_check) begin
      rank_count_next = rank_count_plus;
    end else if (rank_from_update) begin
      rank_count_next = new_rank_count;
    end else begin
      rank_count_next = lookup_rank_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_valid_q <= 1'b0;
    end else if (lookup_go) begin
      check_valid_q <= 1'b1;
    end else if (check_go) begin
      check_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_go) begin
      check_data_q <= lookup_data_q;
      check_slot_q <= lookup_slot_q;
      check_rank_q <= lookup_rank_q;
      check_byte_column_q <= lookup_byte_column_q;
      check_column_count_q <= column_count_next;
      check_rank_count_q <= rank_count_next;
    end else if (armed_check) begin
      check_column_count_q <= 4'd0;
      check_rank_count_q <= 8'd0;
    end
  end

  assign idle = !lookup_valid_q & !check_valid_q & !accept;

endmodule
