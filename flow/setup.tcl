# Kit, timing views and level settings for one session
source $::env(KIT_TCL)
set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : ""}]
# Settings that a level may leave out
set buffer_all_ports 0
set case_held_ports {}
set limit_margin 0
source $flow_dir/$design.settings.tcl
source [file join $flow_dir .. tools pnr_hooks.tcl]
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

# Repair of slews, loads and fanouts
# Under case analysis the timer gives the nets behind a held port no slew, so the scan enable's tree was never
# repaired and broke the slew limit once routed. We free those ports for the repair and hold them again after it.
proc repair_limits {{with_ports 0}} {
    foreach {port value} $::case_held_ports {
        unset_case_analysis [get_ports $port]
    }
    if {$with_ports && $::buffer_all_ports} {
        buffer_ports
        if {[info exists ::strong_port_buffer]} {
            lassign $::strong_port_buffer cell names
            set master [[ord::get_db] findMaster $cell]
            set strong {}
            foreach port [get_ports $names] {
                set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
                foreach iterm [[$bterm getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        [$iterm getInst] swapMaster $master
                        lappend strong [[$iterm getInst] getName]
                    }
                }
            }
            set_dont_touch [get_cells $strong]
        }
    }
    repair_design -slew_margin $::limit_margin -cap_margin $::limit_margin
    foreach {port value} $::case_held_ports {
        set_case_analysis $value [get_ports $port]
    }
}
