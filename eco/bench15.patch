Release 1.5 bench: our own overwrite model of the 256x256 macro, and the update-latency probe on four banks, two a group

--- a/tb/models/fakeram7_256x256.v
+++ b/tb/models/fakeram7_256x256.v
@@ -0,0 +1,34 @@
+// Simulation model of the 256x256 macro: registered read, read before write, a write overwrites the word
+module fakeram7_256x256 (
+   rd_out,
+   addr_in,
+   we_in,
+   wd_in,
+   clk,
+   ce_in
+);
+   parameter BITS = 256;
+   parameter WORD_DEPTH = 256;
+   parameter ADDR_WIDTH = 8;
+
+   output reg [BITS-1:0]   rd_out;
+   input  [ADDR_WIDTH-1:0] addr_in;
+   input                   we_in;
+   input  [BITS-1:0]       wd_in;
+   input                   clk;
+   input                   ce_in;
+
+   reg [BITS-1:0] mem [0:WORD_DEPTH-1];
+
+   // The read data is unknown after a clock edge without ce_in, as in the kit's model.
+   always @(posedge clk) begin
+      if (ce_in) begin
+         if (we_in)
+            mem[addr_in] <= wd_in;
+         rd_out <= mem[addr_in];
+      end else begin
+         rd_out <= {BITS{1'bx}};
+      end
+   end
+
+endmodule
--- a/tb/summer_llr_tb.sv
+++ b/tb/summer_llr_tb.sv
@@ -3033,7 +3033,7 @@
   //
   // This is one of the two parts of the testbench that look inside the
   // design. It follows every beat from the core-side FIFO read to the write of its
-  // counts into the four banks of its group. Sign-off builds the bench with
+  // counts into the two banks of its group. Sign-off builds the bench with
   // BENCH_PORTS_ONLY, since its bench must work at the ports alone and also
   // runs on netlists.
   //
@@ -3065,10 +3065,13 @@
   int update_beats[2] = '{0, 0};
   int update_first_worst = -1;
 
-  logic [7:0] bank_write;
-  logic [7:0] bank_address [8];
+  localparam int BANKS = 4;
+  localparam int GROUP_BANKS = BANKS / 2;
 
-  for (genvar b = 0; b < 8; b++) begin : gen_bank_probe
+  logic [BANKS-1:0] bank_write;
+  logic [7:0] bank_address [BANKS];
+
+  for (genvar b = 0; b < BANKS; b++) begin : gen_bank_probe
     assign bank_write[b] = dut.gen_lane[b].u_lane.chip_enable & dut.gen_lane[b].u_lane.write_enable;
     assign bank_address[b] = dut.gen_lane[b].u_lane.address;
   end
@@ -3090,19 +3093,20 @@
   function automatic void update_written(int group);
     update_t u;
     int cycles;
-    for (int b = 4 * group + 1; b < 4 * group + 4; b++) begin
-      if (!bank_write[b] || bank_address[b] !== bank_address[4 * group]) begin
-        fail($sformatf("banks of group %0d written apart (write %b)", group, bank_write[4 * group +: 4]));
+    for (int b = GROUP_BANKS * group + 1; b < GROUP_BANKS * (group + 1); b++) begin
+      if (!bank_write[b] || bank_address[b] !== bank_address[GROUP_BANKS * group]) begin
+        fail($sformatf("banks of group %0d written apart (write %b)", group,
+                       bank_write[GROUP_BANKS * group +: GROUP_BANKS]));
         return;
       end
     end
     if (update_groups[group].size() == 0 || !update_groups[group][0].issued) begin
-      fail($sformatf("bank write in group %0d at 0x%02h with no beat issued", group, bank_address[4 * group]));
+      fail($sformatf("bank write in group %0d at 0x%02h with no beat issued", group, bank_address[GROUP_BANKS * group]));
       return;
     end
     u = update_groups[group].pop_front();
-    if (bank_address[4 * group] !== {u.slot, u.column[6:1]})
-      fail($sformatf("%s written at group %0d address 0x%02h", update_text(u), group, bank_address[4 * group]));
+    if (bank_address[GROUP_BANKS * group] !== {u.slot, u.column[6:1]})
+      fail($sformatf("%s written at group %0d address 0x%02h", update_text(u), group, bank_address[GROUP_BANKS * group]));
     cycles = int'(update_cycle - u.pop_cycle);
     update_beats[u.contended]++;
     if (cycles > update_worst[u.contended]) update_worst[u.contended] = cycles;
@@ -3137,7 +3141,7 @@
     end else begin
 
       // bank writes
-      for (int g = 0; g < 2; g++) if (bank_write[4 * g +: 4] != 0) update_written(g);
+      for (int g = 0; g < 2; g++) if (bank_write[GROUP_BANKS * g +: GROUP_BANKS] != 0) update_written(g);
 
       // issue, and the reasons for which waiting beats stay
       issue = dut.u_scheduler.beat_issue === 1'b1;
