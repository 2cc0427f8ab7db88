Release 1.5: four 256x256 accumulator banks, one for each group and leg, and a one-word gather in each mapper half

--- a/rtl/bank_lane.sv
+++ b/rtl/bank_lane.sv
@@ -1,7 +1,7 @@
 // One accumulator bank with its command register and increment loop.
 // A read-modify-write reads the word in the command cycle and writes it back
 // in the next, taking the old counts straight from the macro's output register
-// and adding one sense bit to each of the 32 cells with saturation at 15. A
+// and adding one sense bit to each of the 64 cells with saturation at 15. A
 // first-read beat writes its sense bits as counts without reading, and a
 // mapper column read leaves the word on read_data in the following cycle.
 module bank_lane #(
@@ -15,12 +15,12 @@
   input  logic         beat_group,
   input  logic         beat_first,
   input  logic [7:0]   beat_address,
-  input  logic [31:0]  beat_sense,
+  input  logic [63:0]  beat_sense,
   input  logic         map_valid,
   input  logic         map_group,
   input  logic [7:0]   map_address,
 
-  output logic [127:0] read_data
+  output logic [255:0] read_data
 );
 
   logic beat_mine;
@@ -48,9 +48,9 @@
 
   // command register
   logic [7:0]  command_address_q;
-  logic [31:0] command_sense_q;
+  logic [63:0] command_sense_q;
   logic [7:0]  write_address_q;
-  logic [31:0] write_sense_q;
+  logic [63:0] write_sense_q;
 
   always_ff @(posedge lane_clk) begin
     if (!reset_n) begin
@@ -74,10 +74,10 @@
   end
 
   // increment
-  logic [127:0] sum;
-  logic [127:0] first_counts;
+  logic [255:0] sum;
+  logic [255:0] first_counts;
 
-  for (genvar k = 0; k < 32; k++) begin : gen_cell
+  for (genvar k = 0; k < 64; k++) begin : gen_cell
     logic [3:0] count;
 
     assign count = read_data[4*k +: 4];
@@ -89,14 +89,14 @@
   logic         chip_enable;
   logic         write_enable;
   logic [7:0]   address;
-  logic [127:0] write_data;
+  logic [255:0] write_data;
 
   assign chip_enable = command_valid_q | write_valid_q;
   assign write_enable = write_valid_q | command_first_q;
   assign address = write_valid_q ? write_address_q : command_address_q;
   assign write_data = write_valid_q ? sum : first_counts;
 
-  sram_256x128 u_bank (
+  sram_256x256 u_bank (
     .clk         (lane_clk),
     .chip_enable (chip_enable),
     .write_enable(write_enable),
--- a/rtl/mapper_half.sv
+++ b/rtl/mapper_half.sv
@@ -1,5 +1,5 @@
-// LLR mapping of one leg's two words of a column.
-// The half gathers its leg's two bank words of the column that was read, then
+// LLR mapping of one leg's word of a column.
+// The half gathers its leg's bank word of the column that was read, then
 // maps LANES/2 cells a cycle through the slot's table, lowest cells first, and
 // pushes each beat into its output path. Lanes 0 to LANES/2-1 of the bus come
 // from the west half and the rest from the south half.
@@ -9,11 +9,9 @@
   input  logic                 clk,
   input  logic                 reset_n,
 
-  // bank words of this leg: group 0 and 1, lower and upper word of the pair
-  input  logic [127:0]         group0_lower,
-  input  logic [127:0]         group0_upper,
-  input  logic [127:0]         group1_lower,
-  input  logic [127:0]         group1_upper,
+  // bank words of this leg, group 0 and 1
+  input  logic [255:0]         group0_word,
+  input  logic [255:0]         group1_word,
 
   input  logic                 column_strobe,
   input  logic                 column_group,
@@ -69,7 +67,7 @@
 
   always_ff @(posedge clk) begin
     if (strobe2_q) begin
-      gather_q <= group2_q ? {group1_upper, group1_lower} : {group0_upper, group0_lower};
+      gather_q <= group2_q ? group1_word : group0_word;
     end else if (mapping) begin
       gather_q <= gather_q >> (4 * HALF_LANES);
     end
--- a/rtl/summer_llr.sv
+++ b/rtl/summer_llr.sv
@@ -319,11 +319,14 @@
   );
 
   // banks
-  logic [127:0] bank_data [8];
+  // Bank b serves group b/2 in the west (even b) or south (odd b) leg. The
+  // leg's 32 sense bits from each half of the beat fill the same half of its
+  // word, so the mapper can send the word from its lowest cell up.
+  logic [255:0] bank_data [4];
 
-  for (genvar b = 0; b < 8; b++) begin : gen_lane
+  for (genvar b = 0; b < 4; b++) begin : gen_lane
     bank_lane #(
-      .GROUP(1'(b / 4))
+      .GROUP(1'(b / 2))
     ) u_lane (
       .clk         (core_clock),
       .reset_n     (core_reset_n),
@@ -332,7 +335,7 @@
       .beat_group  (issue_beat_group),
       .beat_first  (issue_beat_first),
       .beat_address(issue_beat_address),
-      .beat_sense  (issue_beat_data[32*(b%4) +: 32]),
+      .beat_sense  ({issue_beat_data[64+32*(b%2) +: 32], issue_beat_data[32*(b%2) +: 32]}),
       .map_valid   (issue_map_valid),
       .map_group   (issue_map_group),
       .map_address (issue_map_address),
@@ -381,10 +384,8 @@
   ) u_map_west (
     .clk          (core_clock),
     .reset_n      (core_reset_n),
-    .group0_lower (bank_data[0]),
-    .group0_upper (bank_data[2]),
-    .group1_lower (bank_data[4]),
-    .group1_upper (bank_data[6]),
+    .group0_word  (bank_data[0]),
+    .group1_word  (bank_data[2]),
     .column_strobe(column_strobe),
     .column_group (column_group),
     .table_load   (table_load),
@@ -398,10 +399,8 @@
   ) u_map_south (
     .clk          (core_clock),
     .reset_n      (core_reset_n),
-    .group0_lower (bank_data[1]),
-    .group0_upper (bank_data[3]),
-    .group1_lower (bank_data[5]),
-    .group1_upper (bank_data[7]),
+    .group0_word  (bank_data[1]),
+    .group1_word  (bank_data[3]),
     .column_strobe(column_strobe),
     .column_group (column_group),
     .table_load   (table_load),
--- a/rtl/sram_256x128.sv
+++ /dev/null
@@ -1,20 +0,0 @@
-// Accumulator bank memory
-module sram_256x128 (
-  input  logic         clk,
-  input  logic         chip_enable,
-  input  logic         write_enable,
-  input  logic [7:0]   address,
-  input  logic [127:0] write_data,
-  output logic [127:0] read_data
-);
-
-  fakeram_256x128 u_macro (
-    .rd_out (read_data),
-    .addr_in(address),
-    .we_in  (write_enable),
-    .wd_in  (write_data),
-    .clk    (clk),
-    .ce_in  (chip_enable)
-  );
-
-endmodule
--- /dev/null
+++ b/rtl/sram_256x256.sv
@@ -0,0 +1,20 @@
+// Accumulator bank memory
+module sram_256x256 (
+  input  logic         clk,
+  input  logic         chip_enable,
+  input  logic         write_enable,
+  input  logic [7:0]   address,
+  input  logic [255:0] write_data,
+  output logic [255:0] read_data
+);
+
+  fakeram7_256x256 u_macro (
+    .rd_out (read_data),
+    .addr_in(address),
+    .we_in  (write_enable),
+    .wd_in  (write_data),
+    .clk    (clk),
+    .ce_in  (chip_enable)
+  );
+
+endmodule
