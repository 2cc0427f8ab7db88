// OCC control bits, scan chain 15 on scan_clk
module occ_ctrl (
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       scan_in,
  output logic       scan_out,
  output logic [3:0] control
);

  always_ff @(posedge scan_clk) begin
    if (test_mode && scan_en) begin
      control <= {control[2:0], scan_in};
    end
  end

  // The bits have no reset, so the chain output is held low outside test
  // mode to keep an unknown off the pin.
  assign scan_out = control[3] && test_mode;

endmodule
