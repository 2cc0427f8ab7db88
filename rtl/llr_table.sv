// LLR table memory, shared by the mapper's fetch and register accesses.
// The mapper's fetch always goes first, and a register access waits for a
// cycle without one, so a table is read or written whole in one access.
module llr_table (
  input  logic        clk,

  input  logic        fetch_valid,
  input  logic [7:0]  fetch_index,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_index,
  input  logic [63:0] access_data,
  output logic        access_grant,

  output logic [63:0] read_data
);

  logic       chip_enable;
  logic       write_enable;
  logic [7:0] address;

  assign access_grant = access_request & !fetch_valid;
  assign chip_enable = fetch_valid | access_request;
  assign write_enable = access_grant & access_write;
  assign address = fetch_valid ? fetch_index : access_index;

  sram_256x64 u_memory (
    .clk         (clk),
    .chip_enable (chip_enable),
    .write_enable(write_enable),
    .address     (address),
    .write_data  (access_data),
    .read_data   (read_data)
  );

endmodule
