# Fill, the final database, DEF and netlist, and the finished level's timing, wires and rule check
source [file join [file dirname [info script]] setup.tcl]
read_db $results/11_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl

# Fillers carry only the supply rails, so they go in after routing. Each flavour needs its own fillers, which
# continue its implant.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $results/12_final.odb
write_def $results/final.def
write_verilog $results/final.v

# The router's own check on the filled layout
detailed_route -check_only -output_drc $results/12_final_drc.rpt
source $flow_dir/drc_count.tcl
puts "final: [drc_count $results/12_final_drc.rpt] router violations"

extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
set report $results/12_final_timing.rpt
file delete $report
set stage "final"
source $flow_dir/timing_report.tcl
report_wire_length -summary -detailed_route >> $report
report_design_area >> $report
