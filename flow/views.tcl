# Netlists and outline facts of a routed level for its hand-off views
source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)
read_db $results/$stage.odb

# The scan-stitched netlist leaves out taps, fill and decap, which carry no logic. They have no timing view, so they
# are named by their masters. The LVS netlist keeps them with their supply connections.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd $::env(LVS_NETLIST_FILE)

# Outline and pin shapes in microns, for the LEF's outline and its pin check
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(OUTLINE_FILE) w]
set points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    foreach value $point {
        lappend points [expr {double($value) / $dbu}]
    }
}
puts $file "die\t[join $points \t]"
# Pins on the top's notch stand back from its edges by this gap.
if {[info exists notch_pin_gap]} {
    puts $file "gap\t$notch_pin_gap"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
            puts $file "pin\t[$bterm getName]\t[[$box getTechLayer] getName]\t[join $rect \t]"
        }
    }
}
close $file
