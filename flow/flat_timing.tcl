# Flat timing of the top at one corner and mode: slack inside the top, inside each block and across their boundaries
source [file join [file dirname [info script]] flat_setup.tcl]
set mode $::env(MODE)
set report $::env(REPORT)
set note $::env(PARASITICS_NOTE)
set instances [concat {*}[dict values $block_instances]]

# Where a path runs
# A path is inside one level when every pin of its data path belongs to that level, and crosses a boundary otherwise.
# The paths are read from the timer's JSON report, because the timer stops handing out the points of path objects after
# about a thousand paths.
proc pin_level {name} {
    foreach instance $::instances {
        if {[string first "$instance/" $name] == 0} {
            return $instance
        }
    }
    return top
}

# {level slack} of each path that report_checks finds with these options, slack in ps
proc paths_by_level {args} {
    set json $::report.json
    report_checks {*}$args -format json > $json
    set file [open $json]
    set text [read $file]
    close $file
    file delete $json
    set found {}
    foreach check [lrange [split [string map [list "\n\{\n  \"type\"" \x01] $text] \x01] 1 end] {
        if {![regexp {"source_path": \[(.*?)\n  \]} $check -> data] || ![regexp {"slack": (\S+)} $check -> slack]} {
            error "flat: unreadable path in the timer's report"
        }
        set levels {}
        foreach {-> pin} [regexp -all -inline {"pin": "([^"]*)"} $data] {
            set level [pin_level $pin]
            if {$level ni $levels} {
                lappend levels $level
            }
        }
        set level [expr {[llength $levels] == 1 ? [lindex $levels 0] : "crossing"}]
        lappend found [list $level [expr {[string trimright $slack ,] * 1e12}]]
    }
    return $found
}

# Endpoints of each level, and the block pins that every crossing path passes
set top_cells {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        lappend top_cells $cell
    }
}
dict set from top [concat $top_cells [all_inputs]]
dict set to top [concat $top_cells [all_outputs]]
set boundary {}
foreach instance $instances {
    dict set from $instance [get_cells $instance/*]
    dict set to $instance [get_cells $instance/*]
    lappend boundary {*}[get_pins $instance/*]
}
set classes [concat top $instances crossing]

# Slack by class
# The worst path of each failing endpoint counts into the total of its class. The worst path of a class is searched
# separately, among the twenty worst of its starts and ends, so a class that meets timing also shows its margin.
set paths $report.paths
file delete $paths
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach class $classes {
        dict set total $side $class 0.0
        dict set failing $side $class 0
        dict set worst $side $class ""
    }
    foreach path [paths_by_level -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        lassign $path class slack
        dict set total $side $class [expr {[dict get $total $side $class] + $slack}]
        dict set failing $side $class [expr {[dict get $failing $side $class] + 1}]
    }
    foreach class $classes {
        if {$class eq "crossing"} {
            set filter [list -through $boundary]
        } else {
            set filter [list -from [dict get $from $class] -to [dict get $to $class]]
        }
        foreach path [paths_by_level -path_delay $side {*}$filter -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
            lassign $path level slack
            if {$level eq $class} {
                dict set worst $side $class $slack
                break
            }
        }
        set file [open $paths a]
        puts $file "\n$check paths [expr {$class eq "crossing" ? "across a block boundary" : "from and to $class"}]"
        close $file
        report_checks -path_delay $side {*}$filter -group_path_count 3 -endpoint_path_count 1 -sort_by_slack \
            -fields {slew cap fanout} -digits 1 >> $paths
    }
}

# Table
proc cell {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}

set lines [list [format "%-18s %10s %10s %6s %10s %10s %6s" "paths (ps)" "setup WNS" "TNS" "ends" "hold WNS" "TNS" "ends"]]
lappend lines [format "%-18s %10.1f %10.1f %6s %10.1f %10.1f %6s" all [worst_slack -max] [total_negative_slack -max] "" \
    [worst_slack -min] [total_negative_slack -min] ""]
foreach class $classes {
    lappend lines [format "%-18s %10s %10s %6d %10s %10s %6d" $class \
        [cell [dict get $worst max $class]] [cell [dict get $total max $class]] [dict get $failing max $class] \
        [cell [dict get $worst min $class]] [cell [dict get $total min $class]] [dict get $failing min $class]]
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set verdict [expr {$setup >= 0 && $hold >= 0 ? "PASS" : "FAIL"}]
lappend lines [format "flat timing %s %s: %s (setup WNS %.1f ps, hold WNS %.1f ps; %s)" $mode $corner $verdict $setup $hold $note]
foreach line $lines {
    puts $line
}

# Report: the table, then the paths
set file [open $paths]
set body [read $file]
close $file
file delete $paths
set file [open $report w]
puts $file "Flat timing of $design, mode $mode, corner $corner\n"
puts $file [join $lines \n]
puts -nonewline $file $body
close $file
if {$verdict ne "PASS"} {
    exit 1
}
