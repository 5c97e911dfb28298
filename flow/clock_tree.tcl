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
# level's registers. Late arrivals at the slow corner serve on both sides.
proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc mean_late_arrival {pins} {
    set times {}
    foreach pin $pins {
        set time [late_arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

foreach block_views $blocks {
    source ${block_views}_SS_insertion.tcl
}
set block_pins {}
set level_pins {}
foreach pin [all_registers -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster]
    if {[$master isBlock] && [info exists block_insertion([$master getName])]} {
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
    set target [mean_late_arrival $level_pins]
    foreach pin $block_pins {
        set instance [get_full_name [get_property $pin instance]]
        set insertion $block_insertion([[[[ord::get_db_block] findInst $instance] getMaster] getName])
        set first [expr {[late_arrival $pin] + $insertion}]
        set added 0
        while {$added < 4} {
            set error [expr {abs($target - [late_arrival $pin] - $insertion)}]
            set buffer [insert_buffer -buffer_cell [lindex $block_pin_buffers 0] -load_pins $pin \
                -buffer_name [string map {/ _ . _ [ _ ] _} $instance]_clock_delay -net_name clock_delay]
            set best {}
            foreach cell $block_pin_buffers {
                replace_cell $buffer $cell
                estimate_parasitics -placement
                set trial [expr {abs($target - [late_arrival $pin] - $insertion)}]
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
        puts [format "clock tree: %s registers at %.1f ps, %.1f ps with %d buffers, against %.1f ps" $instance \
            $first [expr {[late_arrival $pin] + $insertion}] $added $target]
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
