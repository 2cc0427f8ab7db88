// One accumulator bank with its command register and increment loop.
// A read-modify-write reads the word in the command cycle and writes it back
// in the next, taking the old counts straight from the macro's output register
// and adding one sense bit to each of the 32 cells with saturation at 15. A
// first-read beat writes its sense bits as counts without reading, and a
// mapper column read leaves the word on read_data in the following cycle.
module bank_lane #(
  parameter logic GROUP = 1'b0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_group,
  input  logic         beat_first,
  input  logic [7:0]   beat_address,
  input  logic [31:0]  beat_sense,
  input  logic         map_valid,
  input  logic         map_group,
  input  logic [7:0]   map_address,

  output logic [127:0] read_data
);

  logic beat_mine;
  logic map_mine;

  assign beat_mine = beat_valid & (beat_group == GROUP);
  assign map_mine = map_valid & (map_group == GROUP);

  // lane clock gate
  logic command_valid_q;
  logic command_first_q;
  logic command_update_q;
  logic write_valid_q;
  logic lane_enable;
  logic lane_clk;

  assign lane_enable = beat_mine | map_mine | command_valid_q | write_valid_q | !reset_n;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (lane_enable),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // command register
  logic [7:0]  command_address_q;
  logic [31:0] command_sense_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_sense_q;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      command_valid_q <= 1'b0;
      command_first_q <= 1'b0;
      command_update_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      command_valid_q <= beat_mine | map_mine;
      command_first_q <= beat_mine & beat_first;
      command_update_q <= beat_mine & !beat_first;
      write_valid_q <= command_update_q;
    end
  end

  always_ff @(posedge lane_clk) begin
    command_address_q <= beat_mine ? beat_address : map_address;
    command_sense_q <= beat_sense;
    write_address_q <= command_address_q;
    write_sense_q <= command_sense_q;
  end

  // increment
  logic [127:0] sum;
  logic [127:0] first_counts;

  for (genvar k = 0; k < 32; k++) begin : gen_cell
    logic [3:0] count;

    assign count = read_data[4*k +: 4];
    assign sum[4*k +: 4] = (write_sense_q[k] && count != 4'd15) ? count + 4'd1 : count;
    assign first_counts[4*k +: 4] = {3'b000, command_sense_q[k]};
  end

  // memory port
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;

  assign chip_enable = command_valid_q | write_valid_q;
  assign write_enable = write_valid_q | command_first_q;
  assign address = write_valid_q ? write_address_q : command_address_q;
  assign write_data = write_valid_q ? sum : first_counts;

  sram_256x128 u_bank (
    .clk         (lane_clk),
    .chip_enable (chip_enable),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (write_data),
    .read_data   (read_data)
  );

endmodule
