// Output FIFO, skid register and output register of one part of the LLR bus.
// The llr_ready pin drives the load enables directly: the output register
// loads from the skid register when llr_ready is high or it holds no beat, and
// the skid register refills from the FIFO head whenever it is emptied. Every
// part of the bus sees the same pushes and the same pin, so all copies move
// in step.
module llr_output #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8,
  parameter bit RESET_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             llr_ready,
  output logic [WIDTH-1:0] output_data,
  output logic             output_valid,
  output logic             output_valid_next
);

  localparam int POINTER_BITS = (DEPTH <= 4) ? 2 : (DEPTH <= 8) ? 3 : (DEPTH <= 16) ? 4 : 5;

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_step;
  logic [POINTER_BITS-1:0] read_pointer_ready;
  logic [POINTER_BITS-1:0] read_pointer_waiting;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   count_ready;
  logic [POINTER_BITS:0]   count_waiting;
  logic [WIDTH-1:0]        skid_data;
  logic                    skid_valid;
  logic                    skid_valid_waiting;
  logic                    output_valid_waiting;
  logic                    fifo_valid;
  logic                    room;

  // Each register below takes one of two values computed from registers
  // alone, and the llr_ready pin only chooses between them, so its path is a
  // buffer tree and one gate. Without llr_ready the registers move only to
  // fill a gap.
  assign fifo_valid = (count != '0);
  assign room = !output_valid | !skid_valid;

  // FIFO
  // The control part resets its data too, so llr_slot and llr_last are known
  // from the reset on.
  always_ff @(posedge clk) begin
    if (RESET_DATA && !reset_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  assign read_pointer_step = (32'(read_pointer) == DEPTH - 1) ? '0 : read_pointer + 1'b1;
  assign read_pointer_ready = fifo_valid ? read_pointer_step : read_pointer;
  assign read_pointer_waiting = room ? read_pointer_ready : read_pointer;
  assign count_ready = count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, fifo_valid};
  assign count_waiting = room ? count_ready : count + {{POINTER_BITS{1'b0}}, push};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (32'(write_pointer) == DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= llr_ready ? read_pointer_ready : read_pointer_waiting;
      count <= llr_ready ? count_ready : count_waiting;
    end
  end

  // skid and output registers
  assign skid_valid_waiting = room ? fifo_valid : skid_valid;
  assign output_valid_waiting = output_valid | skid_valid;
  assign output_valid_next = llr_ready ? skid_valid : output_valid_waiting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      skid_valid <= llr_ready ? fifo_valid : skid_valid_waiting;
      output_valid <= output_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (RESET_DATA && !reset_n) begin
      skid_data <= '0;
      output_data <= '0;
    end else begin
      if (llr_ready || room) begin
        skid_data <= storage[read_pointer];
      end
      if (llr_ready || !output_valid) begin
        output_data <= skid_data;
      end
    end
  end

endmodule
