# Global placement, timing-driven, scan stitching, and the first repair of slews, loads and fanouts
source [file join [file dirname [info script]] setup.tcl]
read_db $results/5_grid.odb
read_sdc $::env(SDC_FILE)
source $kit_platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Repair cells
# Buffers and resizes stay among the plain logic cells of both flavours.
set_dont_use {SDF* DFF* DHL* DLL* ICG* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Crosstalk
# The repair also buffers nets into and over hardened blocks for sharper edges, which no limit asks for. A level can
# turn that off in its settings, and the database keeps the choice for the later stages.
if {[info exists noise_cures]} {
    crosstalk_buffering $noise_cures
}

# Port buffers
# Where the settings name a port buffer, each unbuffered port gets one of that kind, which drives or takes the long
# run to the block pin, and every other port gets the usual buffer.
if {[info exists port_buffer_cell]} {
    set port_buffers {}
    foreach port [get_ports $unbuffered_nets] {
        set name [regsub -all {[][]} [get_full_name $port] _]
        lappend port_buffers [get_full_name [insert_buffer -buffer_cell $port_buffer_cell \
            -net [get_nets -of_objects $port] -buffer_name ${name}port -net_name ${name}run]]
    }
    set_dont_touch $port_buffers
}
if {[info exists unbuffered_nets]} {
    set_dont_touch [get_nets $unbuffered_nets]
}
if {[info exists port_buffer_cell]} {
    buffer_ports -inputs -outputs
}

# Spine density
# Where the settings cap the density of the slice part of the core (the spine and the strips beside the slices), a
# partial blockage over it holds the placer to that, and leaves room for the wires along the spine. It is taken out
# again before legalization.
if {[info exists spine_density]} {
    set block [ord::get_db_block]
    set right 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rtu_slice"} {
            set right [expr {max($right, [[$inst getBBox] xMax])}]
        }
    }
    if {[info exists spine_density_overhang]} {
        set right [expr {$right + round($spine_density_overhang * [$block getDbUnitsPerMicron])}]
    }
    set core_box [$block getCoreArea]
    set region [list [$core_box xMin] [$core_box yMin] $right [$core_box yMax]]
    set spine_blockage [create_blockage -region [lmap value $region {expr {$value / 1000.0}}] -max_density $spine_density]
}

# A level whose settings ask for it is also placed for routability, which swells cells where the routes crowd.
set place_options [expr {[info exists place_routability] && $place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$place_options -density $place_density
set block [ord::get_db_block]
if {[info exists spine_blockage]} {
    odb::dbBlockage_destroy $spine_blockage
}

# The port buffers stand in the bottom rows of the core straight above their ports, staggered over a few rows so
# that they barely overlap, and the detailed placer legalizes them there.
if {[info exists port_buffer_cell]} {
    set core_box [$block getCoreArea]
    set places {}
    foreach name $port_buffers {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0} {
                lappend places [list [[[lindex [$net getBTerms] 0] getBBox] xCenter] $inst]
            }
        }
    }
    set index 0
    foreach place [lsort -integer -index 0 $places] {
        lassign $place x inst
        set width [[$inst getMaster] getWidth]
        set row [expr {$index % $port_buffer_rows}]
        $inst setLocation [expr {$x - $width / 2}] [expr {[$core_box yMin] + $row * [[$inst getMaster] getHeight]}]
        $inst setPlacementStatus PLACED
        incr index
    }
}

source $flow_dir/scan_stitch.tcl
estimate_parasitics -placement
repair_limits 1

write_db $results/6_gplace.odb
write_def $results/6_gplace.def
write_verilog $results/6_gplace.v
