// Port register whose output falls at once while clear_n is low.
// The kit's flop with asynchronous set and reset has only an inverted output,
// so we store the inverted data and let the asynchronous set force QN low.
// The flop then drives q with no gate between it and the pin.
module hold_low_reg (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic d_n;

  assign d_n = ~d;

  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .CLK   (clk),
    .D     (d_n),
    .RESETN(1'b1),
    .SETN  (clear_n),
    .QN    (q)
  );

endmodule
