# Repair of timing and limits on the routed level's extracted wires, with only the touched nets routed again
source [file join [file dirname [info script]] setup.tcl]
read_db $results/10_droute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $kit_platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
source $flow_dir/drc_count.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A level may repair hold on its routed wires with more in hand than before routing.
if {[info exists routed_hold_margin]} {
    set hold_margin $routed_hold_margin
}
set slow [lindex $corners 0]
set fast [lindex $corners end]
set drc_report $results/11_eco_drc.rpt

# Figures of the layout as it stands
# Limits are counted with the held ports freed, as they are repaired, because sign-off judges the scan enable's
# tree in the functional mode too.
proc eco_figures {} {
    foreach {port value} $::case_held_ports {
        unset_case_analysis [get_ports $port]
    }
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    foreach {port value} $::case_held_ports {
        set_case_analysis $value [get_ports $port]
    }
    return [dict create setup_wns [worst_slack -max -corner $::slow] setup_tns [total_negative_slack -max -corner $::slow] \
        hold_wns [worst_slack -min -corner $::fast] slews $slews caps $caps]
}

proc eco_open {figures} {
    expr {[dict get $figures setup_wns] < $::setup_margin || [dict get $figures hold_wns] < $::hold_margin || \
        [dict get $figures slews] > 0 || [dict get $figures caps] > 0}
}

# Master, location and orientation of each cell, and the pins of each signal net
proc eco_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc eco_net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Before
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
set report $results/11_eco_timing.rpt
file delete $report
set stage "eco before"
source $flow_dir/timing_report.tcl
set before [eco_figures]
set after $before
set cells_before [eco_cells $block]

set_dont_use {SDF* DFF* DHL* DLL* ICG* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
if {[info exists unbuffered_nets]} {
    set_dont_touch [get_nets $unbuffered_nets]
}

# Rounds of repair
# Only a level whose settings ask for it is repaired. A round repairs on the extracted wires, places the new and
# resized cells, routes the nets that it touched and extracts again. New wires can read slower than the repair
# estimated them, so another round follows while a margin or limit is missed, at most three in all.
set repair [expr {[info exists routed_repair] && $routed_repair}]
set rounds 0
set rerouted [dict create]
set violations 0
set routed 0
while {$repair && $rounds < 3 && [eco_open $after]} {
    incr rounds
    set cells_round [eco_cells $block]
    set pins_round [eco_net_pins $block]

    # Each round repairs only what is still missed, because hold repair pads ends that meet their margin narrowly
    # and would add cells in every round.
    global_route -start_incremental
    if {[dict get $after slews] > 0 || [dict get $after caps] > 0} {
        repair_limits
    }
    if {[dict get $after setup_wns] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    # Delay cells are free for hold repair only, so that setup repair never picks them.
    if {[dict get $after hold_wns] < $hold_margin} {
        if {[info exists hold_cells]} {
            unset_dont_use $hold_cells
        }
        repair_timing -hold -hold_margin $hold_margin
        if {[info exists hold_cells]} {
            set_dont_use $hold_cells
        }
    }

    # New and resized cells of this round
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_round $name] || [lindex [dict get $cells_round $name] 0] ne [[$inst getMaster] getName]} {
            dict set touched $name 1
        }
    }
    if {[dict size $touched] == 0} {
        global_route -end_incremental
        puts "eco round $rounds: the repair changed nothing"
        break
    }

    # Legal sites for them alone
    # Every other placed cell is LOCKED while the placer runs, so that no routed cell moves, and PLACED again after it.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_round $name] && ![dict exists $touched $name]} {
            lassign [dict get $cells_round $name] master location orient
            if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
                error "eco: unchanged cell $name moved in placement"
            }
        }
    }

    # Nets whose pins changed or moved lose their wires, and only these are routed again.
    set nets [dict create]
    dict for {name pins} [eco_net_pins $block] {
        if {![dict exists $pins_round $name] || [dict get $pins_round $name] ne $pins} {
            dict set nets $name 1
        }
    }
    foreach name [dict keys $touched] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
    set unwired 0
    foreach name [dict keys $nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
        dict set rerouted $name 1
    }
    puts "eco round $rounds: [dict size $touched] cells placed, [dict size $nets] nets to route again ($unwired of them\
        still wired)"
    global_route -end_incremental
    file delete $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    set routed 1
    set violations [drc_count $drc_report]
    if {$violations > 0} {
        break
    }

    extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
    set after [eco_figures]
    puts [format "eco round %d: setup %s WNS %.1f ps, hold %s WNS %.1f ps, %d slew and %d capacitance violations" \
        $rounds $slow [dict get $after setup_wns] $fast [dict get $after hold_wns] [dict get $after slews] \
        [dict get $after caps]]
}

check_placement -verbose

# Router check
# The router's full check also counts opens, which the report of an incremental route leaves out. In run route-14
# that route left one pin of scan_en and one of a data net unconnected, both nets that the repair had not touched,
# so nets with an open lose their wires and are routed again, at most twice.
proc open_nets {path} {
    set file [open $path]
    set nets [regexp -all -inline -line {^violation type: Open\s*\n\s*srcs: net:(\S+)} [read $file]]
    close $file
    lsort -unique [lmap {match net} $nets {set net}]
}

for {set pass 0} {1} {incr pass} {
    file delete $drc_report
    detailed_route -check_only -output_drc $drc_report
    if {![file exists $drc_report]} {
        error "eco: the router wrote no report"
    }
    set violations [drc_count $drc_report]
    set opens [open_nets $drc_report]
    if {!$routed || ![llength $opens] || $pass == 2} {
        break
    }
    puts "eco: [llength $opens] nets with an open routed again: [join $opens]"
    global_route -start_incremental
    foreach name $opens {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set rerouted $name 1
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
}
set antennas [check_antennas -report_file $results/11_eco_antenna.rpt]
puts "eco: $violations router violations, $antennas antenna violations"

# Saved ahead of extraction, which drops the router's patches. A layout with violations is kept under another name,
# so that the stage runs again.
set saved [expr {$violations > 0 ? "11_eco_failed" : "11_eco"}]
if {$violations > 0} {
    file delete $results/11_eco.odb $results/11_eco.def
}
write_db $results/$saved.odb
write_def $results/$saved.def

# After
extract_parasitics -for_timing -ext_model_file $kit_platform/rcx_patterns.rules
set stage "eco"
source $flow_dir/timing_report.tcl
report_wire_length -summary -detailed_route >> $report
set after [eco_figures]

# Added, resized and removed cells over all rounds
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
        lassign [$inst getLocation] x y
        lappend added [format "%s %s %.3f %.3f" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } elseif {[lindex [dict get $cells_before $name] 0] ne $master} {
        lappend resized "$name [lindex [dict get $cells_before $name] 0] -> $master"
    }
}
set removed {}
dict for {name cell} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        lappend removed "$name [lindex $cell 0]"
    }
}

# Record
set file [open $results/11_eco.rpt w]
puts $file "ECO of $design after detailed routing, $rounds rounds"
puts $file ""
puts $file [format "%-28s %10s %10s" "" before after]
foreach {key label} [list setup_wns "setup WNS $slow (ps)" setup_tns "setup TNS $slow (ps)" hold_wns "hold WNS $fast (ps)"] {
    puts $file [format "%-28s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
}
foreach {key label} {slews "slew violations" caps "capacitance violations"} {
    puts $file [format "%-28s %10d %10d" $label [dict get $before $key] [dict get $after $key]]
}
puts $file ""
puts $file "Nets routed again: [dict size $rerouted]"
puts $file "Router violations: $violations"
puts $file "Antenna violations: $antennas"
foreach {title entries} [list "Added cells (name, master, x and y in um)" $added "Resized cells (name, old and new master)" \
    $resized "Removed cells (name, master)" $removed] {
    puts $file ""
    puts $file "$title: [llength $entries]"
    foreach entry [lsort -dictionary $entries] {
        puts $file "  $entry"
    }
}
close $file
set file [open $results/11_eco_nets.txt w]
puts $file [join [lsort -dictionary [dict keys $rerouted]] \n]
close $file

puts [format "eco: %d rounds, %d added, %d resized, %d removed, %d nets routed again, %d router violations;\
    setup %s WNS %.1f -> %.1f ps, hold %s WNS %.1f -> %.1f ps, slew violations %d -> %d, capacitance violations %d -> %d" \
    $rounds [llength $added] [llength $resized] [llength $removed] [dict size $rerouted] $violations \
    $slow [dict get $before setup_wns] [dict get $after setup_wns] $fast [dict get $before hold_wns] \
    [dict get $after hold_wns] [dict get $before slews] [dict get $after slews] [dict get $before caps] \
    [dict get $after caps]]
if {$violations > 0} {
    puts "eco: stopped, see [file tail $drc_report]"
    exit 1
}
