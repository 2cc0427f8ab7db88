// Zero-delay models of the kit cells that the RTL instantiates. The kit's
// own models hold state in primitives that update in the active region, so
// a flop's output can race the flops that sample it on the same edge.

module AO21x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B);
  assign Y = (A1 & A2) | B;
endmodule

module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx1_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input wire D, input wire RESETN, input wire SETN, input wire CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_R (output wire GCLK, input wire ENA, input wire SE, input wire CLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
