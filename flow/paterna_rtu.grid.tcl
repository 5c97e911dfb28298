# Top grid

# Standard cells and the upper straps
# Rails and M5 and M6 straps serve the top's own cells, M7 to M9 run over everything and the supply pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# An offset of "channel" is the floorplan's, which puts a strap pair in the middle of the channel between the slice
# columns. A pair on the edge of slice 0 took the tracks of the box wires that run down there, and global routing
# overflowed on the three gcell columns at that edge (run route-16).
source $results/floorplan_plan.tcl
foreach layer {M5 M6 M7 M8 M9} {
    lassign [set grid_[string tolower $layer]] width spacing pitch offset
    if {$offset eq "channel"} {
        set offset [dict get $strap_offsets $layer]
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts above M6 are spread out, because the default arrays break the cut spacing of the rule deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
# M7 picks up their M6 supply pins.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rtu_slice -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# Page banks
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid banks -layers {M4 M5}
