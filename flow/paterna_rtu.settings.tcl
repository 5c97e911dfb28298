# Unit top

# Floorplan
# The outline was fixed at RTL freeze: the top's placed cells with taps (4,685 um2), the page banks and four slice
# outlines at 54% of the L give a 2:1 box of 648.7 x 326.5 um. The floorplan rounds it to whole row pairs and sites.
set core_utilization 54
set die_size {648.7 326.5}
set notch_width 0.35
set notch_height 0.5
set core_margin 2.16
set macro_halo 2.0
set slice_channel 12.0
# The spine takes 5 um of the height above and below the slices, which the global route needed in the spine. The
# slice edges along it lie on the global router's 0.57 um grid, so that no cell of that grid is cut to a sliver at
# the pin edges, where the pins' wires turn. That sets the spine to 87 cells and, with slices 128.52 um tall, the
# lower row 7.83 um above the core.
set spine_height 49.59
set slice_row_gap 7.83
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
# The notch counts as an obstruction to the router, and a pin against it breaks the end-of-line spacing.
set notch_pin_gap 0.1

# Taps
set tap_distance 25

# Power grid
# Straps are width, spacing between VDD and VSS, pitch and offset from the core, in microns, or "channel" (see the
# grid script).
# M5 and M6 straps stand 10.8 um apart. At 5.4 um the stacked vias from the rails to each M5 strap took a track
# from every row along the strap, and the spine overflowed by one track at those columns.
set grid_m5 {0.12 0.072 10.8 0.3}
set grid_m6 {0.288 0.096 10.8 0.513}
set grid_m7 {0.544 0.544 10.8 channel}
# M8 and M9 stand 10.8 um apart. The drop analysis feeds each slice's current in at one point, its centre, and
# at 21.6 um the straps over that point left VSS at 2.11% against the top's 2.0% share (run signoff-3).
set grid_m8 {1.6 1.6 10.8 2.0}
set grid_m9 {1.6 1.6 10.8 2.0}

# Scan chains
# Each clock's chains by scan input number; they are stitched after global placement.
# Slice s carries chains 11s to 11s+10 through its own scan ports.
set scan_chains {clk {44 45 46 47 48 49 50} ring_clk {51}}
set slice_scan_chains 11

# Placement
# The box-tester buses run straight over the lower slices on M7, where no repeater can stand, so the wires between
# the slice pins and the port buffers at the bottom edge are left as they are.
set place_density 0.45
set place_routability 1
# The slice part of the core is held to 33% so that the wires along the spine find room. Capping the spine alone
# pushed the dispatch logic into the narrow strip beside slice 2.
set spine_density 33
# The cap reaches 12 um past the slices' right edge. Ending at that edge, it let the spill stages of all four
# slices crowd the inner corner, where the spine's wires turn down to the page banks, and global routing there ended
# one track over on two edges (run route-4).
set spine_density_overhang 12.0
set unbuffered_nets {box*}

# Port buffers
# A strong buffer at each box port drives the M7 run into the slice, or takes the slice's run to the port.
set port_buffer_cell BUFx12f_ASAP7_75t_R
set port_buffer_rows 12

# Clock tree
# Estimated with M5's values for every clock wire, the tree was built within this limit and spread over 38 to 46 ps
# once routed (runs route-7 to route-10). Estimated from the extraction rules, a tree built at 24.4 ps came to
# 25.8 ps among the top's own registers once routed, so the limit now leaves room for the routes.
set cts_max_skew 15
set cts_max_sink_slew 60
# Non-default rule (double spacing) on every level above the registers, since long runs cross the spine
set cts_ndr full
# Clock wires are estimated from the extraction rules. With M5's values for every clock wire, the tree came out at
# 12.3 ps and the routed top at 40.8 ps among its own registers (run route-10): the long runs to the inner corner
# go up to M6 and M7 and came 50 to 65 ps faster than estimated, the short ones at the left end 20 to 30 ps. On the
# same tree the rules' estimate was within 5 ps (one sigma) of extraction.
set cts_wire_estimate rules
# Buffers that bring each slice's registers to the mean arrival of the top's. The LVT sizes give steps between the
# RVT ones, since one RVT buffer at a slice's pin adds more than the slices lack at SS.
set block_pin_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
# Sizes for the driver of a net that feeds only slice clock pins
set block_pin_drivers {BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R
    BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_R}

# Timing repair
set setup_margin 10
set hold_margin 5
# Counted flat with the slices, whose registers come about 10 ps before the top's at FF, the port budgets start from
# a mean clock arrival 9 ps earlier than the top alone sees, and inputs that met hold by 7 ps alone missed it by
# 3.1 ps flat (run route-17). The repair on the routed wires keeps that much more in hand. Before routing, a margin
# of 15 ps took 2,465 delay cells and global routing overflowed (run route-18).
set routed_hold_margin 15
# Hold repair takes the delay cells, which give several times the delay of a buffer for their area, so the input
# ports and the short paths of the spine need far fewer cells.
set hold_cells {HB*xp67_ASAP7_75t_R}
# The top is repaired on extracted wires in the ECO stage after detailed routing instead of on the global routes.
# There the hold repair added 1,600 to 1,900 delay cells even with hold met, and every repair, however small,
# overflowed the corner of slice 1 at the inner end of the spine in the incremental route.
set groute_repair 0
set routed_repair 1
# Buffering against crosstalk on the nets into and over the slices took 11,430 buffers at global route and
# overflowed the spine, so it is off.
set noise_cures 0
# The scan enable, which the functional constraints hold at 0, is freed for the repair of slews and loads.
set case_held_ports {scan_en 0}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# Share of each layer's tracks that global routing leaves to the detailed router. The spine crosses the M5 strap
# columns on M4, where each row's stacked rail vias take a track, so M4 keeps less in hand.
set routing_adjustment 0.13
set layer_adjustments {M4 0.08}
# The channels between the slice columns are closed to global routing, so that the box wires run straight over the
# lower slices.
set closed_channels 1
set closed_channels_between rtu_slice
# Grid of the global router (um), to which the closed channels keep
set gcell_size 0.57
# The box ready and valid inputs run from their port buffers to the slice pins on double-width M7, to which they are
# held.
set wide_nets {box*_req_readyrun* box*_rsp_validrun*}
set held_nets {box*_req_readyrun* M7 box*_rsp_validrun* M7}
# Every box wire is at most 20 um longer than the distance between its slice pin and its port buffer.
set length_limited_nets {box*run* 20}
