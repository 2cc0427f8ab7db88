// Overwrite test of the two memory wrappers
module sram_wrapper_tb;

  logic         clk = 1'b0;
  logic         bank_enable = 1'b0;
  logic         bank_write = 1'b0;
  logic [7:0]   bank_address = 8'd0;
  logic [127:0] bank_write_data = '0;
  logic [127:0] bank_read_data;
  logic         table_enable = 1'b0;
  logic         table_write = 1'b0;
  logic [7:0]   table_address = 8'd0;
  logic [63:0]  table_write_data = '0;
  logic [63:0]  table_read_data;
  int           errors = 0;

  always #1 clk = ~clk;

  sram_256x128 u_bank (
    .clk         (clk),
    .chip_enable (bank_enable),
    .write_enable(bank_write),
    .address     (bank_address),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data)
  );

  sram_256x64 u_table (
    .clk         (clk),
    .chip_enable (table_enable),
    .write_enable(table_write),
    .address     (table_address),
    .write_data  (table_write_data),
    .read_data   (table_read_data)
  );

  localparam logic [127:0] BANK_FIRST = 128'hffff_ffff_ffff_ffff_ffff_ffff_ffff_ffff;
  localparam logic [127:0] BANK_SECOND = 128'h0123_4567_89ab_cdef_0f1e_2d3c_4b5a_6978;
  localparam logic [63:0] TABLE_FIRST = 64'hffff_ffff_ffff_ffff;
  localparam logic [63:0] TABLE_SECOND = 64'hfedc_ba98_7654_3210;

  // one access per rising edge, driven just after the edge before
  task automatic access(input logic write, input logic [7:0] address, input logic [127:0] bank_data, input logic [63:0] table_data);
    bank_enable <= 1'b1;
    bank_write <= write;
    bank_address <= address;
    bank_write_data <= bank_data;
    table_enable <= 1'b1;
    table_write <= write;
    table_address <= address;
    table_write_data <= table_data;
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    @(posedge clk);
    #0.1;

    // first word
    access(1'b1, 8'h5a, BANK_FIRST, TABLE_FIRST);

    // overwrite, which reads the old word
    access(1'b1, 8'h5a, BANK_SECOND, TABLE_SECOND);
    if (bank_read_data !== BANK_FIRST || table_read_data !== TABLE_FIRST) begin
      $display("read before write: bank %h table %h", bank_read_data, table_read_data);
      errors++;
    end

    // read back
    access(1'b0, 8'h5a, '0, '0);
    if (bank_read_data !== BANK_SECOND) begin
      $display("bank keeps old bits: read %h, wrote %h", bank_read_data, BANK_SECOND);
      errors++;
    end
    if (table_read_data !== TABLE_SECOND) begin
      $display("table keeps old bits: read %h, wrote %h", table_read_data, TABLE_SECOND);
      errors++;
    end

    if (errors == 0) begin
      $display("SRAM WRAPPER PASS");
    end else begin
      $display("SRAM WRAPPER FAIL");
    end
    $finish;
  end

endmodule
