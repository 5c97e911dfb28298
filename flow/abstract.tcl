# Abstract of the routed slice: the LEF, and the Liberty view of this session's corner
source [file join [file dirname [info script]] setup.tcl]
read_db $results/11_final.odb

# The constraints are read without the port driver, which the model would count into every arc.
set ::sdc_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules

# One corner a session, because with several loaded every view takes the slow corner's clock-to-output.
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
