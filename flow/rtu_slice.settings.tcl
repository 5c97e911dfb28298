# Traversal slice

# Floorplan
# The outline was fixed at RTL freeze from the placed areas (5,550 um2 of cells with taps, 4,850 um2 of SRAMs), which
# give a 1.3:1 core of 20,000 um2 at the target utilization. The floorplan rounds it to whole row pairs and sites.
set core_utilization 52
set die_size {165.6 128.4}
set core_margin 2.16
set macro_halo 2.0
set node_data_channel 16.2

# Pins
set pin_layers {M3 M5}
set pin_length 0.4

# Port buffers
# Every port gets a buffer once the chains are stitched. The box outputs drive the top's M7 run, so theirs are strong.
set buffer_all_ports 1
set strong_port_buffer {BUFx12f_ASAP7_75t_R {box_req_valid box_req_data* box_rsp_ready}}
# Slew of the top's M7 run at the box inputs, for setup in the flow's constraints (ps)
set box_run_slew 250

# Taps
set tap_distance 25

# Power grid
# Straps are width, spacing between VDD and VSS, pitch and offset from the core, in microns. Most of the drop lies in
# the M1 and M2 rails between M5 straps, worst beside the SRAM halos where rails end, so M5 runs at a third of the
# M6 pitch.
set grid_m5 {0.12 0.072 1.8 0.3}
set grid_m6 {0.288 0.096 5.4 0.513}

# Scan chains
# Each clock's chains by scan input number; they are stitched after global placement.
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10}}

# Placement
set place_density 0.62

# Clock tree
# Skew is held under the sign-off's port skew of 30 ps. The sink slew limit is the sign-off's 60 ps at the typical
# corner, and the tree builder aims at four fifths of it at the slow corner.
set cts_max_skew 25
set cts_max_sink_slew 60
# Non-default rule (double spacing) on the upper half of the tree
set cts_ndr half
# Clock wires are estimated with M5's values, where the upper levels of the tree run. Estimated from the extraction
# rules, the routed slice spread over 28.6 ps at SS against 21.9 ps.
set cts_wire_estimate M5

# Timing repair
# The top sees hold inside a slice a few picoseconds worse than the slice alone, so the slice keeps 10 ps in hand.
set setup_margin 10
set hold_margin 10
# The scan enable, which the functional constraints hold at 0, is freed while slews and loads are repaired. Its
# long nets read far slower once extracted than on global routes, so repair keeps 10% of each limit in hand.
set limit_margin 10
set case_held_ports {scan_en 0}

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
# Share of each layer's tracks that global routing leaves to the detailed router. With the platform's 0.25, and still
# with 0.15, a few edges ended one track over, all on free tracks, and the detailed router cleared them. With 0.1 and
# the denser M5 straps, the reroute after repair left 3 edges by the ray-state SRAM one or two tracks over, so we
# leave it 0.05.
set routing_adjustment 0.05
