# Abstract of a routed level: the LEF, and the Liberty view of this session's corner
source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "12_final"}]
set out [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : $results}]
read_db $results/$stage.odb

# The constraints are read without the port driver, which the model would count into every arc. The slice's SDC
# leaves it out under sdc_views, and other levels are given a copy without it.
set ::sdc_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules

# One corner a session, because with several loaded every view takes the slow corner's clock-to-output.
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# Mean clock arrival at the level's registers, late and early, from which the top's clock tree sets a slice's pin
# arrival at the slow and the fast corner
set late_arrivals {}
set early_arrivals {}
foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late ne "" && $early ne ""} {
        lappend late_arrivals $late
        lappend early_arrivals $early
    }
}
if {![llength $late_arrivals]} {
    error "abstract: no clock arrival at a register of $design"
}
set file [open $out/${design}_${corner}_insertion.tcl w]
foreach {kind times} [list late $late_arrivals early $early_arrivals] {
    puts $file [format "set block_insertion(%s,%s,%s) %.1f" $design $corner $kind \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}
close $file

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
