# Worst paths of each port group of a level at one corner, timed flat across its blocks, with its blocks' Liberty views
# or by the level's own Liberty view, as raw reports for the comparison of the three
# The model's delay arcs carry no derate, so the constraints derate them like any cell's, as a parent would.
set view $::env(VIEW)
if {$view eq "flat"} {
    source [file join [file dirname [info script]] flat_setup.tcl]
} elseif {$view eq "blocks"} {
    # The level's own layout with its blocks' Liberty views, as the flow times it and as the abstract sees it
    source [file join [file dirname [info script]] setup.tcl]
    read_db $results/$::env(STAGE).odb
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
} else {
    source $::env(KIT_TCL)
    set design $::env(DESIGN_NAME)
    set corner $::env(CORNER)
    set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    foreach lib $kit_libs($corner) {
        read_liberty $lib
    }
    read_liberty $::env(MODEL_LIB)
    read_verilog $::env(WRAPPER)
    link_design $::env(WRAPPER_TOP)
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}
source [file join [file dirname [info script]] port_groups.tcl]
set data $::env(PATHS_DATA)
file mkdir $data

# The flat and block runs keep the worst paths to distinct endpoints, of which several can start at one input, so
# they keep enough of them to find the worst few inputs. The model has one endpoint for each input.
set count [expr {$view eq "liberty" ? 100000 : 300}]
foreach {group patterns} $port_groups($design) {
    foreach {side direction option} {in input -from out output -to} {
        set ports [group_ports $design $group $direction]
        foreach check {max min} {
            set file $data/${group}_${side}_$check.json
            if {[llength $ports]} {
                report_checks -path_delay $check $option $ports -group_path_count $count -endpoint_path_count 1 \
                    -sort_by_slack -digits 6 -format json > $file
            } else {
                close [open $file w]
            }
        }
    }
}

# Worst setup and hold slack through every port of each group, to a hundredth of a picosecond, where the path reports
# round to four digits
set file [open $data/ports.tsv w]
puts $file "group\tport\tdirection\tslack_max\tslack_min"
foreach {group patterns} $port_groups($design) {
    foreach direction {input output} {
        foreach port [group_ports $design $group $direction] {
            set slacks {}
            foreach check {max min} {
                set slack [get_property $port slack_$check]
                lappend slacks [expr {[string is double -strict $slack] ? [format %.2f $slack] : $slack}]
            }
            puts $file [join [list $group [get_full_name $port] $direction {*}$slacks] \t]
        }
    }
}
close $file

# Clock arrival at the registers, late and early, from the clock port for the whole level, and for each block instance
# from the driver of its clock pin, so that the flat run and the block run share the point where a block begins. The
# block run gives the pin's own arrival and slew, at which the block's view adds its clock tree path. The flat run gives
# the slew at the driver.
proc arrival_row {label pins offset_late offset_early slew} {
    set late {}
    set early {}
    foreach pin $pins {
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {[string is double -strict $max] && [string is double -strict $min]} {
            lappend late [expr {$max - $offset_late}]
            lappend early [expr {$min - $offset_early}]
        }
    }
    if {![llength $late]} {
        error "port paths: no clock arrival at $label"
    }
    set row [list $label [llength $late]]
    foreach times [list $late $early] {
        set sorted [lsort -real $times]
        lappend row [format %.2f [lindex $sorted 0]] [format %.2f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] \
            [format %.2f [lindex $sorted end]]
    }
    return [join [concat $row [format %.2f $slew]] \t]
}

if {$view ne "liberty"} {
    set file [open $data/clocks.tsv w]
    puts $file [join {part registers late_min late_mean late_max early_min early_mean early_max slew} \t]
    set clock_port [get_ports clk]
    set registers [all_registers -rise_clock clk -clock_pins]
    puts $file [arrival_row $design $registers 0 0 [get_property $clock_port slew_max_rise]]
    set block_names [expr {$view eq "flat" ? [dict keys $block_instances] : [lmap views $blocks {file tail $views}]}]
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] ni $block_names} continue
        set name [get_full_name $cell]
        set pin [get_pins $name/clk]
        set driver {}
        foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            if {[string first $name/ [get_full_name $candidate]] != 0} {
                lappend driver $candidate
            }
        }
        if {[llength $driver] != 1} {
            error "port paths: the clock pin of $name has [llength $driver] drivers outside it"
        }
        set late [get_property $driver arrival_max_rise]
        set early [get_property $driver arrival_min_rise]
        if {$view eq "flat"} {
            set sinks {}
            foreach sink $registers {
                if {[string first $name/ [get_full_name $sink]] == 0} {
                    lappend sinks $sink
                }
            }
            puts $file [arrival_row $name $sinks $late $early [get_property $driver slew_max_rise]]
        } else {
            puts $file [arrival_row $name [list $pin] $late $early [get_property $pin slew_max_rise]]
        }
    }
    close $file
}

puts "port paths: $design $view $corner written to $data"
