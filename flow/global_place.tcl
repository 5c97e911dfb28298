# Global placement, timing-driven, scan stitching, and the first repair of slews, loads and fanouts
source [file join [file dirname [info script]] setup.tcl]
read_db $results/5_grid.odb
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Repair cells
# Buffers and resizes stay among the plain logic cells of both flavours.
set_dont_use {SDF* DFF* DHL* DLL* ICG* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
if {[info exists unbuffered_nets]} {
    set_dont_touch [get_nets $unbuffered_nets]
}

global_placement -timing_driven -density $place_density
set block [ord::get_db_block]
source $flow_dir/scan_stitch.tcl
estimate_parasitics -placement
repair_design

write_db $results/6_gplace.odb
write_def $results/6_gplace.def
write_verilog $results/6_gplace.v
