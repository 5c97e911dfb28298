# Clock insertion delay and skew of one level at this session's corner, the top with its blocks' registers
source [file join [file dirname [info script]] flat_setup.tcl]
set limit $::env(SKEW_LIMIT)
set report $::env(REPORT)
set note $::env(PARASITICS_NOTE)
set instances [concat {*}[dict values $block_instances]]

# Clock pins by level and kind
# Arrivals are taken midway between the early and the late arrival of the rising clock edge, which takes the
# on-chip derates out and matches how the tree builder and the port budgets see the tree.
set sram_names {}
foreach lib $kit_macro_libs {
    lappend sram_names [file rootname [file tail $lib]]
}
proc pin_level {name} {
    foreach instance $::instances {
        if {[string first "$instance/" $name] == 0} {
            return blocks
        }
    }
    return $::design
}

set arrivals {}
proc add_pin {pin kind} {
    global arrivals
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        return
    }
    set level [pin_level [get_full_name $pin]]
    foreach clock [get_property $pin clocks] {
        set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
        dict lappend arrivals [list [get_full_name $clock] $level $kind] [expr {($late + $early) / 2.0 - $edge}]
    }
}

foreach pin [all_registers -clock_pins] {
    set kind [expr {[get_property [get_property $pin instance] ref_name] in $sram_names ? "SRAMs" : "registers"}]
    add_pin $pin $kind
}
foreach gate [get_cells -hier -filter {ref_name =~ ICG*} *] {
    add_pin [get_pins [get_full_name $gate]/CLK] "clock gates"
}
if {![dict size $arrivals]} {
    error "clock skew: no clock reaches a register of $design"
}

# Table
# Registers and SRAMs are the sinks of the tree, and their skew is held against the limit. Clock gates are shown
# for their insertion delay only.
proc row {clock level kind times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    format "%-10s %-12s %-12s %6d %8.1f %8.1f %8.1f %8.1f" $clock $level $kind [llength $times] $low $high $mean \
        [expr {$high - $low}]
}

set lines [list [format "%-10s %-12s %-12s %6s %8s %8s %8s %8s" clock level kind pins min max mean skew]]
set verdict PASS
set worst {}
foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
    set sinks {}
    foreach key [lsort [dict keys $arrivals]] {
        if {[lindex $key 0] ne $clock} {
            continue
        }
        set times [dict get $arrivals $key]
        lappend lines [row {*}$key $times]
        if {[lindex $key 2] ne "clock gates"} {
            lappend sinks {*}$times
        }
    }
    if {![llength $sinks]} {
        continue
    }
    lappend lines [row $clock all sinks $sinks]
    set skew [expr {[tcl::mathfunc::max {*}$sinks] - [tcl::mathfunc::min {*}$sinks]}]
    lappend worst [format "%s %.1f ps" $clock $skew]
    if {$skew > $limit} {
        set verdict FAIL
    }
}
lappend lines [format "clock skew %s %s: %s (sink skew %s, limit %s ps; %s)" $design $corner $verdict [join $worst ", "] \
    $limit $note]
foreach line $lines {
    puts $line
}
set file [open $report w]
puts $file "Clock insertion delay and skew of $design, corner $corner (ps)\n"
puts $file [join $lines \n]
close $file
if {$verdict ne "PASS"} {
    exit 1
}
