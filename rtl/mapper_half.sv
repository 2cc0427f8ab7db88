// LLR mapping of one leg's two words of a column.
// The half gathers its leg's two bank words of the column that was read, then
// maps LANES/2 cells a cycle through the slot's table, lowest cells first, and
// pushes each beat into its output path. Lanes 0 to LANES/2-1 of the bus come
// from the west half and the rest from the south half.
module mapper_half #(
  parameter int LANES = 64
) (
  input  logic                 clk,
  input  logic                 reset_n,

  // bank words of this leg: group 0 and 1, lower and upper word of the pair
  input  logic [127:0]         group0_lower,
  input  logic [127:0]         group0_upper,
  input  logic [127:0]         group1_lower,
  input  logic [127:0]         group1_upper,

  input  logic                 column_strobe,
  input  logic                 column_group,
  input  logic                 table_load,
  input  logic [63:0]          table_word,

  input  logic                 llr_ready,
  output logic [2*LANES-1:0]   llr_data
);

  localparam int HALF_LANES = LANES / 2;
  localparam int BEATS = 128 / LANES;
  localparam int COPIES = (HALF_LANES + 7) / 8;

  // Output FIFO depth. A column read granted in cycle t pushes its first beat
  // at the end of t+4. With the decoder ready that beat is in the skid register
  // at t+5, on the pins at t+6 and taken at the end of t+7, and the registered
  // llr_ready returns its credit to the grant decision of t+9. At one beat a
  // cycle, 8 beats are in this loop and BEATS more are needed for the next
  // grant, so FIFO, skid and output register together must hold 8 + BEATS.
  localparam int LOOP_BEATS = 8;
  localparam int DEPTH = LOOP_BEATS + BEATS - 2;

  // column strobe pipeline
  // The banks show the column on read_data in the third cycle after the
  // mapper control registers its grant.
  logic strobe1_q;
  logic strobe2_q;
  logic group1_q;
  logic group2_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe1_q <= 1'b0;
      strobe2_q <= 1'b0;
    end else begin
      strobe1_q <= column_strobe;
      strobe2_q <= strobe1_q;
    end
  end

  always_ff @(posedge clk) begin
    group1_q <= column_group;
    group2_q <= group1_q;
  end

  // gather
  logic [255:0] gather_q;
  logic [2:0]   beats_left_q;
  logic         mapping;

  assign mapping = (beats_left_q != 3'd0);

  always_ff @(posedge clk) begin
    if (strobe2_q) begin
      gather_q <= group2_q ? {group1_upper, group1_lower} : {group0_upper, group0_lower};
    end else if (mapping) begin
      gather_q <= gather_q >> (4 * HALF_LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_left_q <= 3'd0;
    end else if (strobe2_q) begin
      beats_left_q <= 3'(BEATS);
    end else if (mapping) begin
      beats_left_q <= beats_left_q - 3'd1;
    end
  end

  // table copies
  logic [63:0] table_q [COPIES];

  for (genvar i = 0; i < COPIES; i++) begin : gen_table
    always_ff @(posedge clk) begin
      if (table_load) begin
        table_q[i] <= table_word;
      end
    end
  end

  // select
  logic [4*HALF_LANES-1:0] mapped;

  for (genvar l = 0; l < HALF_LANES; l++) begin : gen_select
    logic [3:0] count;

    assign count = gather_q[4*l +: 4];
    assign mapped[4*l +: 4] = table_q[l / 8][4*count +: 4];
  end

  // output path
  llr_output #(
    .WIDTH(4 * HALF_LANES),
    .DEPTH(DEPTH)
  ) u_output (
    .clk              (clk),
    .reset_n          (reset_n),
    .push             (mapping),
    .push_data        (mapped),
    .llr_ready        (llr_ready),
    .output_data      (llr_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .output_valid     (),
    .output_valid_next()
    /* verilator lint_on PINCONNECTEMPTY */
  );

endmodule
