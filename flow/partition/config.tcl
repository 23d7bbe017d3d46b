# Partition targets

# Floorplan
set target_utilization 0.62
set target_aspect 2.5
set macro_halo 2.0

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# Scan
set scan_chain_count 10
set scan_chain_limit 1000
