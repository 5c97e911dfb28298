# Global route, the congestion report, and timing repair on the routed wires
source [file join [file dirname [info script]] setup.tcl]
read_db $results/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {[info exists layer_adjustments]} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Closed channels
# Where the settings ask for it, the plain channels between the slice columns, above and below the spine, are closed
# to global routing on every layer. They hold no cells and carry no bus, but global routing took a few box wires of
# the upper slices down them and along the bottom edge, 40 to 120 um longer than the straight M7 run over the lower
# slice, and those wires broke the slew limit (run route-7).
if {[info exists closed_channels] && $closed_channels} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $closed_channels_between} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set middle [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] + \
        [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]) / 2}]
    set left [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 2] < $middle ? [lindex $box 2] : 0}}]]
    set right [tcl::mathfunc::min {*}[lmap box $boxes {expr {[lindex $box 0] > $middle ? [lindex $box 0] : 1e12}}]]
    set core [$block getCoreArea]
    set rows [lsort -integer -unique [lmap box $boxes {lindex $box 1}]]
    set lower_top [tcl::mathfunc::max {*}[lmap box $boxes {expr {[lindex $box 1] == [lindex $rows 0] ? [lindex $box 3] : 0}}]]
    set upper_bottom [lindex $rows end]
    foreach {bottom top} [list [$core yMin] $lower_top $upper_bottom [$core yMax]] {
        # The closed region keeps to whole gcells inside the channel. A gcell that the slice edge cuts keeps its
        # tracks over the slice, where the box wires of the upper slices run down (run route-12).
        set gcell [expr {round($gcell_size * $dbu)}]
        set region [list [expr {double(($left + $gcell - 1) / $gcell * $gcell) / $dbu}] [expr {double($bottom) / $dbu}] \
            [expr {double($right / $gcell * $gcell) / $dbu}] [expr {double($top) / $dbu}]]
        for {set number [string range $min_routing_layer 1 end]} {$number <= [string range $max_routing_layer 1 end]} \
            {incr number} {
            set_global_routing_region_adjustment $region -layer M$number -adjustment 1.0
        }
        puts "global_route: channel [format {%.2f %.2f %.2f %.2f} {*}$region] closed"
    }
}

# Nets held to layers
# The settings can hold nets to a range of layers, as the box ready and valid inputs to M7. Left free, the ready
# input of slice 2 ran up the edge of the channel on M5 and back over the spine, 290 um in place of 180 um, and
# missed setup by 3.3 ps at 389 ps of slew (run route-14).
if {[info exists held_nets]} {
    foreach {pattern layers} $held_nets {
        route_nets_on_layers [get_nets $pattern] $layers
    }
}

# Length limits
# Nets that the settings name may be longer than the distance between their pins by a given allowance at most.
# Without a limit, 84 of the 2,128 box wires took routes whose guides were over 30 um wide, up along the spine to a
# free M7 column and back along the bottom edge, up to 140 um longer than the straight run, and three box outputs of
# the upper slices came to the port buffers with 324 to 350 ps of slew at SS against 320 ps (run route-21).
if {[info exists length_limited_nets]} {
    lassign $length_limited_nets pattern allowance
    set limited 0
    foreach net [get_nets $pattern] {
        set xs {}
        set ys {}
        foreach iterm [[[ord::get_db_block] findNet [get_full_name $net]] getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set distance [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        limit_net_length [get_full_name $net] [expr {$distance + $allowance}]
        incr limited
    }
    puts "global_route: $limited nets limited to their pin distance and $allowance um"
}

# Wide nets
# Nets that the settings name are routed at twice the width and spacing, which halves their resistance.
if {[info exists wide_nets]} {
    create_ndr -name wide -width *2 -spacing *2
    foreach net [get_nets $wide_nets] {
        assign_ndr -ndr wide -net [get_full_name $net]
    }
}

set_dont_use {SDF* DFF* DHL* DLL* ICG* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
if {[info exists unbuffered_nets]} {
    set_dont_touch [get_nets $unbuffered_nets]
}

# Overflow
# The router ends a crowded route with a warning only, so its congestion report is read instead: one entry for each
# gcell edge over its adjusted capacity, and no file at all for a clean route. Any overflow stops the flow here.
proc check_overflow {results congestion} {
    set edges 0
    if {[file exists $congestion]} {
        set file [open $congestion]
        set edges [regexp -all -line {^violation type:} [read $file]]
        close $file
    }
    puts "global_route: overflow on $edges gcell edges"
    if {$edges > 0} {
        write_db $results/9_groute_failed.odb
        write_def $results/9_groute_failed.def
        puts "global_route: stopped, see [file tail $congestion]"
        exit 1
    }
}

set congestion $results/9_groute_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -verbose

set report $results/9_groute_timing.rpt
file delete $report
estimate_parasitics -global_routing
set stage "global route"
source $flow_dir/timing_report.tcl
check_overflow $results $congestion

# Repair on global-route wires, and the touched nets routed again
# A level that repairs on the routed wires may leave this repair out.
if {![info exists groute_repair] || $groute_repair} {
    global_route -start_incremental
    repair_limits
    repair_timing -setup -setup_margin $setup_margin
    # Where the settings name delay cells for hold, they are free for this repair only, so that setup repair never
    # picks them.
    if {[info exists hold_cells]} {
        unset_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $hold_margin
    if {[info exists hold_cells]} {
        set_dont_use $hold_cells
    }
    detailed_placement
    file delete $congestion
    global_route -end_incremental -congestion_report_file $congestion
    check_overflow $results $congestion
}
check_placement -verbose

write_db $results/9_groute.odb
write_def $results/9_groute.def
write_guides $results/9_groute.guide

estimate_parasitics -global_routing
set stage "global route repaired"
source $flow_dir/timing_report.tcl
report_wire_length -summary -global_route >> $report
report_design_area >> $report
