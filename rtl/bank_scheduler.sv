// Issue of accepted beats and mapper column reads onto the two bank groups.
// A two-entry window holds accepted beats in order, and each cycle the oldest
// beat whose group is free goes, at most one beat a cycle. A read-modify-write
// keeps its group for the following cycle, and a mapper column read can go in
// the same cycle as a beat to the other group. The mapper takes priority over
// beats to its group once it has waited MAP_WAIT cycles.
module bank_scheduler #(
  parameter int MAP_WAIT = 3
) (
  input  logic         clk,
  input  logic         reset_n,

  // from the aligner
  input  logic         push,
  input  logic         push_load,
  input  logic [1:0]   push_slot,
  input  logic [6:0]   push_column,
  input  logic         push_first,
  input  logic [127:0] push_data,
  output logic         window_full,

  // from the mapper
  input  logic         map_request,
  input  logic         map_group,
  input  logic [7:0]   map_address,
  output logic         map_grant,

  // issue register
  output logic         issue_beat_valid,
  output logic         issue_beat_group,
  output logic         issue_beat_first,
  output logic [7:0]   issue_beat_address,
  output logic [127:0] issue_beat_data,
  output logic         issue_map_valid,
  output logic         issue_map_group,
  output logic [7:0]   issue_map_address,

  // write retired
  output logic         retire_valid,
  output logic [1:0]   retire_slot
);

  // window
  logic         entry_valid [2];
  logic [1:0]   entry_slot [2];
  logic [6:0]   entry_column [2];
  logic         entry_first [2];
  logic [127:0] entry_data [2];

  // reservations
  logic [1:0] hold_q;
  logic       map_priority_q;
  logic [1:0] map_wait_q;
  logic [1:0] blocked;
  logic       go0;
  logic       go1;
  logic       issue0;
  logic       issue1;
  logic       beat_issue;
  logic       beat_group;

  assign blocked[0] = map_priority_q & map_request & !map_group;
  assign blocked[1] = map_priority_q & map_request & map_group;

  assign go0 = entry_valid[0] & !hold_q[entry_column[0][0]] & !blocked[entry_column[0][0]];
  assign go1 = entry_valid[1] & !hold_q[entry_column[1][0]] & !blocked[entry_column[1][0]];
  assign issue0 = go0;
  assign issue1 = !go0 & go1;
  assign beat_issue = issue0 | issue1;
  assign beat_group = issue0 ? entry_column[0][0] : entry_column[1][0];

  assign map_grant = map_request & !hold_q[map_group] & !(beat_issue & (beat_group == map_group));

  logic         chosen_first;
  logic [1:0]   chosen_slot;
  logic [5:0]   chosen_word;
  logic [127:0] chosen_data;

  assign chosen_first = issue0 ? entry_first[0] : entry_first[1];
  assign chosen_slot = issue0 ? entry_slot[0] : entry_slot[1];
  assign chosen_word = issue0 ? entry_column[0][6:1] : entry_column[1][6:1];
  assign chosen_data = issue0 ? entry_data[0] : entry_data[1];

  assign window_full = entry_valid[0] & entry_valid[1];

  // window update
  // Entry 0 is always the older. The remaining entries close up, and a new
  // beat goes into the first free place.
  logic keep0_valid;
  logic keep1_valid;
  logic take1_into0;

  assign take1_into0 = issue0;
  assign keep0_valid = issue0 ? entry_valid[1] : entry_valid[0];
  assign keep1_valid = entry_valid[1] & !issue0 & !issue1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
    end else begin
      entry_valid[0] <= keep0_valid | push;
      entry_valid[1] <= keep1_valid | (push & keep0_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (take1_into0 && entry_valid[1]) begin
      entry_slot[0] <= entry_slot[1];
      entry_column[0] <= entry_column[1];
      entry_first[0] <= entry_first[1];
      entry_data[0] <= entry_data[1];
    end else if (!keep0_valid && push_load) begin
      entry_slot[0] <= push_slot;
      entry_column[0] <= push_column;
      entry_first[0] <= push_first;
      entry_data[0] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push_load && keep0_valid) begin
      entry_slot[1] <= push_slot;
      entry_column[1] <= push_column;
      entry_first[1] <= push_first;
      entry_data[1] <= push_data;
    end
  end

  // reservations and mapper wait
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_q <= 2'b00;
      map_wait_q <= 2'd0;
      map_priority_q <= 1'b0;
    end else begin
      hold_q[0] <= beat_issue & !beat_group & !chosen_first;
      hold_q[1] <= beat_issue & beat_group & !chosen_first;
      if (!map_request || map_grant) begin
        map_wait_q <= 2'd0;
        map_priority_q <= 1'b0;
      end else begin
        if (map_wait_q != 2'd3) begin
          map_wait_q <= map_wait_q + 2'd1;
        end
        map_priority_q <= (32'(map_wait_q) + 1 >= MAP_WAIT);
      end
    end
  end

  // issue register
  logic [1:0] issue_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_beat_valid <= 1'b0;
      issue_map_valid <= 1'b0;
    end else begin
      issue_beat_valid <= beat_issue;
      issue_map_valid <= map_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_issue) begin
      issue_beat_group <= beat_group;
      issue_beat_first <= chosen_first;
      issue_beat_address <= {chosen_slot, chosen_word};
      issue_beat_data <= chosen_data;
      issue_slot_q <= chosen_slot;
    end
    if (map_grant) begin
      issue_map_group <= map_group;
      issue_map_address <= map_address;
    end
  end

  // retire
  // The bank write of a beat issued in cycle t is done by the end of cycle
  // t+3 (t+2 for a first read), so the tracker counts it as retired then.
  logic       retire1_valid_q;
  logic [1:0] retire1_slot_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire1_valid_q <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      retire1_valid_q <= issue_beat_valid;
      retire_valid <= retire1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    retire1_slot_q <= issue_slot_q;
    retire_slot <= retire1_slot_q;
  end

endmodule
