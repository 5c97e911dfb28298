# Clock tree, then setup repair at the slow corner and hold repair at the fast one
source [file join [file dirname [info script]] setup.tcl]
read_db $results/7_dplace.odb
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Wire estimates
# A level's settings give the tree its estimates: the kit's extraction rules, or one layer's values for every clock
# wire.
if {$cts_wire_estimate eq "rules"} {
    estimate_from_extraction_rules $kit_platform/rcx_patterns.rules
} else {
    set_wire_rc -clock -layer $cts_wire_estimate
}

set_dont_use {SDF* DFF* DHL* DLL* ICG* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
if {[info exists unbuffered_nets]} {
    set_dont_touch [get_nets $unbuffered_nets]
}

# Where the clocks enter
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        puts [format "clock tree: %s enters at (%.2f, %.2f) um" [get_full_name $clock] \
            [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    }
}

# Tree
# The SRAM clock pins stay on the clock net. The tree builder balances them with the registers, while hanging them
# on register leaves after the tree made them late and nearly doubled the hold buffers. The levels above the leaves
# route on M4 to the top layer with the builder's non-default rule (double spacing).
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -apply_ndr $cts_ndr

# Constraints against the built tree
# Port budgets now count from the registers' mean clock arrival, so the SDC is read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Block clock pins
# The tree builder lines up a block's pin arrival plus the latest insertion in the block's model with the
# registers, so the block's registers come early by about half its own skew (the slices' by 12 ps in run route-10,
# and those of slice 3 by another 10 ps). Each block's clock pin gets buffers until the mean arrival at its
# registers, its pin arrival plus the mean insertion from its abstract, comes nearest the mean arrival at this
# level's registers. The slices' own tree speeds up more from SS to FF than the top's wires do, so a block that is
# lined up at SS alone comes about 11 ps early at FF (run check-ir-2). The larger of the two errors is taken, the
# late arrival at SS and the early one at FF, both of which this session holds.
proc mean_arrival {pins property} {
    set times {}
    foreach pin $pins {
        set time [get_property $pin $property]
        if {$time ne ""} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc block_errors {pin} {
    set name [[[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster] getName]
    list [expr {[get_property $pin arrival_max_rise] + $::block_insertion($name,SS,late) - $::target_late}] \
        [expr {[get_property $pin arrival_min_rise] + $::block_insertion($name,FF,early) - $::target_early}]
}

proc worst_error {pins} {
    set errors {}
    foreach pin $pins {
        lappend errors {*}[block_errors $pin]
    }
    tcl::mathfunc::max {*}[lmap error $errors {expr {abs($error)}}]
}

foreach block_views $blocks {
    source ${block_views}_SS_insertion.tcl
    source ${block_views}_FF_insertion.tcl
}
set block_pins {}
set level_pins {}
foreach pin [all_registers -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster]
    if {[$master isBlock] && [info exists block_insertion([$master getName],SS,late)]} {
        lappend block_pins $pin
    } elseif {![$master isBlock]} {
        lappend level_pins $pin
    }
}

puts "clock tree: [llength $level_pins] register clock pins of this level, [llength $block_pins] of blocks"
# A buffer that brings the block nearer is kept, in the size whose delay comes nearest what is still short.
proc remove_clock_buffer {buffer} {
    set block [ord::get_db_block]
    set instance [$block findInst [get_full_name $buffer]]
    set input [[$instance findITerm A] getNet]
    set output [[$instance findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $instance} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $instance
    odb::dbNet_destroy $output
}

if {[llength $block_pins]} {
    set target_late [mean_arrival $level_pins arrival_max_rise]
    set target_early [mean_arrival $level_pins arrival_min_rise]

    # Drivers of nets that feed only block clock pins
    # A buffer at a pin adds about 22 ps at SS and 10 ps at FF (run route-24), more than a slice lacks at SS. The
    # driver of the slices' own leaf net is resized or given the other Vt instead, in steps of a few ps.
    set groups {}
    foreach pin $block_pins {
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net_name pins} $groups {
        set driver {}
        set only_blocks 1
        foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![info exists ::block_insertion([[[$iterm getInst] getMaster] getName],SS,late)]} {
                set only_blocks 0
            }
        }
        if {$driver eq "" || !$only_blocks} {
            continue
        }
        set cell [get_cells [$driver getName]]
        set first [list [[$driver getMaster] getName] [worst_error $pins]]
        set best $first
        foreach master $block_pin_drivers {
            replace_cell $cell $master
            estimate_parasitics -placement
            set trial [worst_error $pins]
            if {$trial < [lindex $best 1]} {
                set best [list $master $trial]
            }
        }
        replace_cell $cell [lindex $best 0]
        estimate_parasitics -placement
        puts [format "clock tree: %s drives %d block pins, %s off by up to %.1f ps, %s by %.1f ps" \
            [$driver getName] [llength $pins] {*}$first {*}$best]
    }

    # Buffers at block pins
    foreach pin $block_pins {
        set instance [get_full_name [get_property $pin instance]]
        set first [block_errors $pin]
        set added 0
        while {$added < 4} {
            set error [worst_error [list $pin]]
            set buffer [insert_buffer -buffer_cell [lindex $block_pin_buffers 0] -load_pins $pin \
                -buffer_name [string map {/ _ . _ [ _ ] _} $instance]_clock_delay -net_name clock_delay]
            set best {}
            foreach cell $block_pin_buffers {
                replace_cell $buffer $cell
                estimate_parasitics -placement
                set trial [worst_error [list $pin]]
                if {$best eq "" || $trial < [lindex $best 1]} {
                    set best [list $cell $trial]
                }
            }
            if {[lindex $best 1] >= $error} {
                remove_clock_buffer $buffer
                estimate_parasitics -placement
                break
            }
            replace_cell $buffer [lindex $best 0]
            estimate_parasitics -placement
            incr added
        }
        puts [format "clock tree: %s registers off by %+.1f ps at SS and %+.1f ps at FF, %+.1f and %+.1f ps with %d buffers" \
            $instance {*}$first {*}[block_errors $pin] $added]
    }
    detailed_placement
    estimate_parasitics -placement
}

set report $results/8_cts_timing.rpt
file delete $report
set stage "clock tree"
source $flow_dir/timing_report.tcl

# Repair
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
check_placement -verbose

write_db $results/8_cts.odb
write_def $results/8_cts.def

# Timing after repair
estimate_parasitics -placement
set stage "clock tree repaired"
source $flow_dir/timing_report.tcl
report_design_area >> $report
