# Detailed route with antenna repair, and timing on extracted wires
source [file join [file dirname [info script]] setup.tcl]
read_db $results/9_groute.odb
read_guides $results/9_groute.guide
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route -output_drc $results/10_droute_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Repair on extracted wires
# A level whose settings ask for it repairs setup, hold and limits on the routed wires, in rounds that route and
# extract again. Hold gets its full margin here.
if {[info exists routed_repair] && $routed_repair} {
    set_dont_use {SDF* DFF* DHL* DLL* ICG* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
    if {[info exists hold_cells]} {
        unset_dont_use $hold_cells
    }
    if {[info exists unbuffered_nets]} {
        set_dont_touch [get_nets $unbuffered_nets]
    }
    # The scan enable, which the functional constraints hold, is freed so that its tree gets the slew repair too.
    foreach {port value} $case_held_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_on_routed_wires -hold_margin $hold_margin -extract_args [list -ext_model_file $kit_platform/rcx_patterns.rules] \
        -route_args [list -output_drc $results/10_droute_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer]
    foreach {port value} $case_held_ports {
        set_case_analysis $value [get_ports $port]
    }
}
source $flow_dir/drc_count.tcl
puts "detailed_route: [drc_count $results/10_droute_drc.rpt] violations, [check_antennas -report_file $results/10_droute_antenna.rpt] antenna violations"

# Saved ahead of extraction, which drops the router's patches
write_db $results/10_droute.odb
write_def $results/10_droute.def

extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
set report $results/10_droute_timing.rpt
file delete $report
set stage "detailed route"
source $flow_dir/timing_report.tcl
report_wire_length -summary -detailed_route >> $report
