# Clock tree, then setup repair at the slow corner and hold repair at the fast one
source [file join [file dirname [info script]] setup.tcl]
read_db $results/7_dplace.odb
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The platform's clock wire value is a mean over all layers; the upper levels of the tree run on M5.
set_wire_rc -clock -layer M5

set_dont_use {SDF* DFF* DHL* DLL* ICG* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
if {[info exists unbuffered_nets]} {
    set_dont_touch [get_nets $unbuffered_nets]
}

# Tree
# The SRAM clock pins stay on the clock net. The tree builder balances them with the registers, while hanging them
# on register leaves after the tree made them late and nearly doubled the hold buffers.
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew

# Constraints against the built tree
# Port budgets now count from the registers' mean clock arrival, so the SDC is read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $results/8_cts_timing.rpt
file delete $report
set stage "clock tree"
source $flow_dir/timing_report.tcl

# Repair
repair_limits
repair_timing -setup -setup_margin $setup_margin
# Where the settings name delay cells for hold, they are free for this repair only, so that setup repair never
# picks them.
if {[info exists hold_cells]} {
    unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists hold_cells]} {
    set_dont_use $hold_cells
}
detailed_placement
check_placement -verbose

write_db $results/8_cts.odb
write_def $results/8_cts.def

# Timing after repair
estimate_parasitics -placement
set stage "clock tree repaired"
source $flow_dir/timing_report.tcl
report_design_area >> $report
