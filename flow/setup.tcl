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
# The SRAM views are typical only and serve every corner. From the clock tree on, a session loads the slow and the
# fast corner together, so that setup and hold are repaired at once.
set corners [expr {[info exists ::env(CORNERS)] && $::env(CORNERS) ne "" ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach view_corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
    foreach lib $kit_libs($view_corner) {
        read_liberty {*}$scene $lib
    }
    foreach lib $kit_macro_libs {
        read_liberty {*}$scene $lib
    }
    foreach block_views $blocks {
        read_liberty {*}$scene ${block_views}_$view_corner.lib
    }
}
