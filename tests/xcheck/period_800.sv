// core_clk at 800 ps (1.25 GHz) for the four-state reset check of release 1.4, read ahead of xcheck_tb.sv
`define XCHECK_CORE_PERIOD 800.0
