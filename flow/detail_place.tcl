# Detailed placement and the placed timing at the slow corner
source [file join [file dirname [info script]] setup.tcl]
read_db $results/6_gplace.odb
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_placement
improve_placement
check_placement -verbose

write_db $results/7_dplace.odb
write_def $results/7_dplace.def
write_verilog $results/7_dplace.v

# Timing with ideal clocks on estimated wires
estimate_parasitics -placement
set report $results/7_dplace_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 100 -format end >> $report

# Worst path of each kind: into, inside and out of the level
set registers [all_registers]
report_checks -path_delay max -from [all_inputs -no_clocks] -digits 1 >> $report
report_checks -path_delay max -from $registers -to $registers -digits 1 >> $report
report_checks -path_delay max -to [all_outputs] -digits 1 >> $report
report_design_area >> $report
