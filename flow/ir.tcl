# Static IR drop of a level's supply nets, fed at the level's own supply pins, with estimated cell and macro powers
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
set data $::env(IR_DATA)
file mkdir $data
read_db $results/$stage.odb
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The platform gives M8 and M9 no resistance, which stops the analysis. These are the extraction rules' values.
source $kit_platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Macro powers
# Cells keep the timer's power at its default activity. SRAMs and hardened blocks have no usable power in their
# views, so each gets the figure given for its master (mW).
set block [ord::get_db_block]
set macro_mw [dict create {*}[string map {= " "} $::env(MACRO_MW)]]
set file [open $data/macros.tsv w]
puts $file "instance\tmaster\tmW"
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set mw [dict get $macro_mw $master]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
        puts $file "[string map {\\ {}} [$inst getName]]\t$master\t$mw"
    } elseif {[[$inst getMaster] isBlock]} {
        error "ir: no power given for $master ([$inst getName])"
    }
}
close $file
report_power > $data/power.txt

# Sources
# Each supply pin of the level is fed on its highest layer, at a point every source_pitch microns along it, as the
# parent's straps would feed it.
set source_pitch $::env(SOURCE_PITCH)
set volts [expr {[info exists ::env(SUPPLY_V)] ? $::env(SUPPLY_V) : 0.7}]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set top_layer -1
    set boxes {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > $top_layer} {
                    set top_layer $level
                    set boxes {}
                }
                if {$level == $top_layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    if {![llength $boxes]} {
        error "ir: $net_name has no supply pin"
    }
    set source_volts [expr {$net_name eq "VDD" ? $volts : 0.0}]
    set file [open $data/$net_name.vsrc w]
    foreach box $boxes {
        lassign [lmap value $box {expr {double($value) / $dbu}}] x0 y0 x1 y1
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        if {$x1 - $x0 >= $y1 - $y0} {
            for {set x [expr {$x0 + $size / 2}]} {$x <= $x1} {set x [expr {$x + $source_pitch}]} {
                puts $file [format "%.3f, %.3f, %.3f, %.3f" $x [expr {($y0 + $y1) / 2}] $size $source_volts]
            }
        } else {
            for {set y [expr {$y0 + $size / 2}]} {$y <= $y1} {set y [expr {$y + $source_pitch}]} {
                puts $file [format "%.3f, %.3f, %.3f, %.3f" [expr {($x0 + $x1) / 2}] $y $size $source_volts]
            }
        }
    }
    close $file
    puts "ir: $net_name fed at [llength $boxes] pin shapes on [[[ord::get_db_tech] findRoutingLayer $top_layer] getName]"
}

foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $data/$net_name.vsrc -voltage_file $data/$net_name.voltage.csv \
        -error_file $data/$net_name.errors.txt
}
