# Unit top

# Floorplan
# Utilization counts standard cells with taps, the page banks and the whole slice outlines over the L-shaped core.
set core_utilization 54
set notch_width 0.35
set notch_height 0.5
set core_margin 2.16
set macro_halo 2.0
set slice_channel 12.0
set spine_height 45.0
set slice_orientations {MX R180 MY R0}
set bank_channel 12.0
set bank_offset {20.0 25.0}
set bank_pair_gap 20.0

# Pins
set pin_length 0.4
set left_pin_layers {M4 M6}
set bottom_pin_layers {M7}
set notch_hor_pin_layers {M5 M7}
set notch_ver_pin_layers {M4 M6}

# Taps
set tap_distance 25

# Power grid
# Straps are width, spacing between VDD and VSS, pitch and offset from the core, in microns.
set grid_m5 {0.12 0.072 5.4 0.3}
set grid_m6 {0.288 0.096 5.4 0.513}
set grid_m7 {0.544 0.544 10.8 1.0}
set grid_m8 {1.6 1.6 21.6 2.0}
set grid_m9 {1.6 1.6 21.6 2.0}

# Scan chains
# Each clock's chains by scan input number; they are stitched after global placement.
# Slice s carries chains 11s to 11s+10 through its own scan ports.
set scan_chains {clk {44 45 46 47 48 49 50} ring_clk {51}}
set slice_scan_chains 11

# Placement
# The box-tester buses run straight over the lower slices on M7, where no repeater can stand, so the wires between
# the slice pins and the bottom-edge ports are left as they are and the slices drive them.
set place_density 0.6
set unbuffered_nets {box*}

# Clock tree
set cts_max_skew 25
set cts_max_sink_slew 60

# Timing repair
set setup_margin 10
set hold_margin 5

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.15
