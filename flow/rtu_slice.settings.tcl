# Traversal slice

# Floorplan
# Utilization counts standard cells with taps and the SRAMs over the core.
set core_utilization 52
set outline_aspect 1.3
set core_margin 2.16
set macro_halo 2.0
set node_data_channel 16.2

# Pins
set pin_layers {M3 M5}
set pin_length 0.4

# Taps
set tap_distance 25

# Power grid
# Straps are width, spacing between VDD and VSS, pitch and offset from the core, in microns.
set grid_m5 {0.12 0.072 5.4 0.3}
set grid_m6 {0.288 0.096 5.4 0.513}

# Scan chains
# Each clock's chains by scan input number; they are stitched after global placement.
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10}}

# Placement
set place_density 0.62

# Routing
set min_routing_layer M2
set max_routing_layer M6
