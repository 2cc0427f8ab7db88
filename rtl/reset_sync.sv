// Reset synchronizer for one clock domain.
// The raw reset goes through two synchronizer stages and an output flop with
// no asynchronous clear, so both its assertion and its release reach every
// register of the domain on one clock edge. In test mode the raw reset is
// passed straight through, so the tester controls it directly.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign rst_n_out = test_mode ? rst_n_in : stage3_q;

endmodule
