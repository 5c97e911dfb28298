# Parasitics of a routed level from its DEF, for the reports, with the platform's rules and via resistance
source $::env(KIT_TCL)
source [file join [file dirname [info script]] resistance.tcl]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# The rules file leaves via resistance to the technology, which the platform's LEF does not give.
set_layer_ohms $via_ohms
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
if {![file exists $::env(SPEF_FILE)] || [file size $::env(SPEF_FILE)] == 0} {
    error "extract: no parasitics written for $::env(DESIGN_NAME)"
}
puts "extract: $::env(DESIGN_NAME) parasitics in [file tail $::env(SPEF_FILE)]"
