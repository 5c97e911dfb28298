# Parasitics and netlist of one stage of a level, at this session's corner
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl

# The netlist that the parasitics belong to, written once for all corners
if {[info exists ::env(NETLIST_FILE)] && $::env(NETLIST_FILE) ne ""} {
    write_verilog $::env(NETLIST_FILE)
}

# Routed stages are extracted. Earlier ones get the placer's estimate from the extraction rules, as the clock tree
# step makes it, and the source is named in the log because such a file only stands in until the level is routed.
set source $::env(PARASITICS)
switch $source {
    extract {
        extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
        write_spef $::env(SPEF_FILE)
    }
    placement {
        estimate_from_extraction_rules $kit_platform/rcx_patterns.rules
        estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
    }
    global_routing {
        estimate_parasitics -global_routing -spef_file $::env(SPEF_FILE)
    }
    default {
        error "spef: unknown parasitics source $source"
    }
}
if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
    error "spef: no parasitics written for $design $stage"
}
puts "spef: $design $stage $corner parasitics by $source in [file tail $::env(SPEF_FILE)]"
