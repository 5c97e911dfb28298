# Pins: each port at its place on the edge that the floorplan gives its interface
source [file join [file dirname [info script]] setup.tcl]
read_db $results/1_floorplan.odb

# Ports, and the box-tester pins of the placed slices, which the top's box-tester ports line up under
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set facts [open $results/pins_facts.tsv w]
foreach bterm [$block getBTerms] {
    puts $facts "port\t[$bterm getName]"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rtu_slice"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![string match box* [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $facts "slice_pin\t[$inst getName]\t[[$iterm getMTerm] getName]\t$x\t$y"
    }
}
close $facts

puts [exec python3 $flow_dir/pins.py $flow_dir/$design.settings.tcl $results/floorplan.json $results/pins_facts.tsv $results]
source $results/pins_plan.tcl

foreach pin $pin_places {
    lassign $pin name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

write_db $results/2_pins.odb
write_def $results/2_pins.def
