# Kit, timing views and level settings for one session
source $::env(KIT_TCL)
set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
source $flow_dir/$design.settings.tcl
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Timing views
# The SRAM views are typical only and serve every corner.
foreach lib $kit_libs($corner) {
    read_liberty $lib
}
foreach lib $kit_macro_libs {
    read_liberty $lib
}
foreach block_views $blocks {
    read_liberty ${block_views}_$corner.lib
}
