# Floorplan: die and core from the synthesized area, rows, tracks, macros and blockages
source [file join [file dirname [info script]] setup.tcl]

# Layout views
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach lef $kit_macro_lefs {
    read_lef $lef
}
foreach block_views $blocks {
    read_lef $block_views.lef
}

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design

# Netlist facts
# Masters are listed with their scan twins, so the core is sized for the cells after the scan swap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set facts [open $results/floorplan_facts.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr used [$master getName]
    if {[$master isBlock]} {
        puts $facts "macro\t[$inst getName]\t[$master getName]"
    }
}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[dict exists $used $name] || [string match SDF* $name] || [string match TAPCELL* $name]} {
            set count [expr {[dict exists $used $name] ? [dict get $used $name] : 0}]
            set width [expr {double([$master getWidth]) / $dbu}]
            set height [expr {double([$master getHeight]) / $dbu}]
            puts $facts "master\t$name\t$width\t$height\t[$master isBlock]\t$count"
        }
    }
}
close $facts

puts [exec python3 $flow_dir/floorplan.py $flow_dir/$design.settings.tcl $results/floorplan_facts.tsv $results]
source $results/floorplan_plan.tcl

# Die, core and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $flow_dir/tracks.tcl

# Macros
foreach place $macro_places {
    lassign $place name x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# Blockages
# Rows are cut back out of each blockage as well, so that no tap or end cap lands in it.
foreach region $placement_blockages {
    create_blockage -region $region
    lassign [lmap value $region {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
            continue
        }
        set site [$row getSite]
        set step [$site getWidth]
        lassign [$row getOrigin] row_x row_y
        set sites [$row getSiteCount]
        set left [expr {max(0, ($x0 - $row_x) / $step)}]
        set right [expr {min($sites, ($x1 - $row_x + $step - 1) / $step)}]
        set name [$row getName]
        set orientation [$row getOrient]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $block ${name}_left $site $row_x $row_y $orientation HORIZONTAL $left $step
        }
        if {$right < $sites} {
            odb::dbRow_create $block ${name}_right $site [expr {$row_x + $right * $step}] $row_y $orientation \
                HORIZONTAL [expr {$sites - $right}] $step
        }
    }
}

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
