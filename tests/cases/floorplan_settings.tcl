# Layout settings read by the floorplan check on the cases beside this file
set target_utilization 0.52
set macro_halo 1.08
set signal_layers M2-M7
set clock_layers M4-M7
