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
  logic test_mode_n;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // test bypass
  // Kit cells, so that synthesis cannot add a consensus term through which the raw
  // reset would reach the domain's logic in mission mode.
  INVx1_ASAP7_75t_R u_bypass_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1(rst_n_in),
    .A2(test_mode),
    .B1(stage3_q),
    .B2(test_mode_n),
    .Y (rst_n_out)
  );

endmodule
