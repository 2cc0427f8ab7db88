# Faulty layout settings for the floorplan check: signals allowed on M8
set target_utilization 0.52
set macro_halo 1.08
set signal_layers M2-M8
set clock_layers M4-M7
