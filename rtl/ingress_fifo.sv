// Ingress port and the 8-entry asynchronous FIFO from ch_clk into core_clk.
// The pins are registered with no logic in front, an accepted beat is written
// into flop storage on the next ch_clk edge, and Gray pointers cross through
// two-flop synchronizers. Each side is reset from both reset ports, each
// synchronized into that side's clock, and in_ready waits for the core side's
// reset-done flag and counts every beat that may still land in the storage.
module ingress_fifo (
  input  logic         ch_clock,
  input  logic         core_clock,
  input  logic         ch_rst_n,
  input  logic         core_rst_n,
  input  logic         ch_reset_n,
  input  logic         core_reset_n,
  input  logic         test_mode,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [1:0]   in_slot,
  input  logic [3:0]   in_rank,
  input  logic [10:0]  in_column,

  input  logic         pop,
  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [1:0]   head_slot,
  output logic [3:0]   head_rank,
  output logic [10:0]  head_column,
  output logic         empty
);

  localparam int DEPTH = 8;
  localparam int WIDTH = 145;

  // cross-domain reset copies
  logic core_reset_in_ch_n;
  logic ch_reset_in_core_n;

  reset_sync u_core_rst_to_ch (
    .clk      (ch_clock),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_in_ch_n)
  );

  reset_sync u_ch_rst_to_core (
    .clk      (core_clock),
    .rst_n_in (ch_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ch_reset_in_core_n)
  );

  logic write_reset_n;
  logic read_reset_n;

  assign write_reset_n = ch_reset_n & core_reset_in_ch_n;
  assign read_reset_n = core_reset_n & ch_reset_in_core_n;

  // input register
  logic         input_valid_q;
  logic [127:0] input_data_q;
  logic [1:0]   input_slot_q;
  logic [3:0]   input_rank_q;
  logic [10:0]  input_column_q;
  logic         ready_seen_q;

  always_ff @(posedge ch_clock) begin
    input_valid_q <= in_valid;
    input_data_q <= in_data;
    input_slot_q <= in_slot;
    input_rank_q <= in_rank;
    input_column_q <= in_column;
  end

  always_ff @(posedge ch_clock) begin
    if (!write_reset_n) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= in_ready;
    end
  end

  logic accepted;

  assign accepted = input_valid_q & ready_seen_q;

  // storage and write pointer
  logic [WIDTH-1:0] storage [DEPTH];
  logic [3:0]       write_pointer;
  logic [3:0]       write_pointer_next;
  logic [3:0]       write_gray;

  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge ch_clock) begin
    if (accepted) begin
      storage[write_pointer[2:0]] <= {input_column_q, input_rank_q, input_slot_q, input_data_q};
    end
  end

  always_ff @(posedge ch_clock) begin
    if (!write_reset_n) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (accepted) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // read pointer into ch_clk
  logic [3:0] read_gray;
  logic [3:0] read_gray_in_ch;
  logic [3:0] read_pointer_in_ch;

  for (genvar i = 0; i < 4; i++) begin : gen_read_sync
    sync_cell u_sync (
      .clk(ch_clock),
      .d  (read_gray[i]),
      .q  (read_gray_in_ch[i])
    );
  end

  assign read_pointer_in_ch[3] = read_gray_in_ch[3];
  assign read_pointer_in_ch[2] = read_pointer_in_ch[3] ^ read_gray_in_ch[2];
  assign read_pointer_in_ch[1] = read_pointer_in_ch[2] ^ read_gray_in_ch[1];
  assign read_pointer_in_ch[0] = read_pointer_in_ch[1] ^ read_gray_in_ch[0];

  // core reset-done into ch_clk
  logic read_side_done_q;
  logic read_side_done_in_ch;

  sync_cell u_done_sync (
    .clk(ch_clock),
    .d  (read_side_done_q),
    .q  (read_side_done_in_ch)
  );

  // ready
  // A beat offered with in_ready high in the next cycle lands in the storage
  // two ch_clk edges later. By then the storage holds at most the beats behind
  // the stale read pointer, the beat in the input register and one more taken
  // in this cycle, so the sum must stay at 7 or below.
  logic [3:0] occupancy;
  logic [4:0] committed;
  logic       ready_next;
  logic       ready_clear_n;

  assign occupancy = write_pointer - read_pointer_in_ch;
  assign committed = {1'b0, occupancy} + {4'd0, accepted} + {4'd0, in_ready};
  assign ready_next = write_reset_n & read_side_done_in_ch & (committed <= 5'd7);
  assign ready_clear_n = (ch_rst_n & core_rst_n) | test_mode;

  hold_low_reg u_ready_reg (
    .clk    (ch_clock),
    .clear_n(ready_clear_n),
    .d      (ready_next),
    .q      (in_ready)
  );

  // write pointer into core_clk
  logic [3:0] write_gray_in_core;

  for (genvar i = 0; i < 4; i++) begin : gen_write_sync
    sync_cell u_sync (
      .clk(core_clock),
      .d  (write_gray[i]),
      .q  (write_gray_in_core[i])
    );
  end

  // read side
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic       pop_taken;

  assign empty = (read_gray == write_gray_in_core);
  assign head_valid = read_reset_n & !empty;
  assign pop_taken = pop & head_valid;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge core_clock) begin
    if (!read_reset_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      read_side_done_q <= 1'b0;
    end else begin
      read_side_done_q <= 1'b1;
      if (pop_taken) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  assign {head_column, head_rank, head_slot, head_data} = storage[read_pointer[2:0]];

endmodule
