// core_clk at 800 ps (1.25 GHz) for the OCC simulation of release 1.4, read ahead of occ_tb.sv
`define OCC_CORE_PERIOD 800.0
