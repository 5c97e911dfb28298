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
