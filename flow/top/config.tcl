# Top targets

# Floorplan
set channel_limit 10.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_layer M7

# Scan
set scan_chain_limit 1000
