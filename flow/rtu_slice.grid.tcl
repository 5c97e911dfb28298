# Slice grid

# Standard cells
# M1 and M2 rails, M5 and M6 straps, and the supply pins on M6 for the top to join from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $grid_m5 width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $grid_m6 width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars, which the M5 straps pick up.
define_pdn_grid -name srams -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -default
add_pdn_connect -grid srams -layers {M4 M5}
