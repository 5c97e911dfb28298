# Static IR drop of a level's supply nets at the workload's power, fed over the level's top-layer supply pins
source $::env(KIT_TCL)
set data $::env(IR_DATA)
file mkdir $data
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]

# Layout
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Resistance
source [file join [file dirname [info script]] resistance.tcl]
set_layer_ohms [concat $sheet_ohms $via_ohms]

# Instance powers
# Cells and SRAMs draw what the power table gives for the workload. SRAMs and hardened blocks also draw the
# figure given for their master (mW), which their views do not hold.
set macro_mw [dict create {*}[string map {= " "} $::env(MACRO_MW)]]
set table $::env(POWER_TABLE)
if {![file exists $table]} {
    error "ir: no instance power table $table"
}
set watts [dict create]
set file [open $table]
gets $file header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    error "ir: $table does not begin with instance, cell ... total_w"
}
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields end]
}
close $file

set file [open $data/macros.tsv w]
puts $file "instance\tmaster\tmW\ttable_mW"
set powered 0
set missing {}
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {![dict exists $watts $name]} {
        lappend missing $name
        continue
    }
    set power [dict get $watts $name]
    if {[dict exists $macro_mw $master]} {
        set power [expr {$power + [dict get $macro_mw $master] * 1e-3}]
        puts $file [format "%s\t%s\t%.3f\t%.3f" $name $master [expr {$power * 1e3}] [expr {[dict get $watts $name] * 1e3}]]
    } elseif {[[$inst getMaster] isBlock]} {
        error "ir: no power given for $master ($name)"
    }
    if {$power > 0} {
        psm::set_inst_power $inst [sta::cmd_scene] $power
        incr powered
        set total [expr {$total + $power}]
    }
}
close $file
if {[llength $missing]} {
    error "ir: [llength $missing] instances are not in $table, such as [lrange $missing 0 4]"
}
puts [format "ir: %d instances draw %.2f mW" $powered [expr {$total * 1e3}]]

# Sources
# The solver feeds a net at all of its pins. We turn the pins into plain wires and make one pin of the shapes on
# the highest layer, where the parent's straps land.
set volts [expr {[info exists ::env(SUPPLY_V)] ? $::env(SUPPLY_V) : 0.7}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $volts : 0.0}]
    set top_layer -1
    set boxes {}
    set wire [odb::dbSWire_create $net ROUTED]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_create $wire $layer {*}$shape STRIPE
                if {[$layer getRoutingLevel] > $top_layer} {
                    set top_layer [$layer getRoutingLevel]
                    set boxes {}
                }
                if {[$layer getRoutingLevel] == $top_layer} {
                    lappend boxes [list $layer {*}$shape]
                }
            }
            odb::dbBPin_destroy $bpin
        }
    }
    if {![llength $boxes]} {
        error "ir: $net_name has no supply pin"
    }
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach box $boxes {
        odb::dbBox_create $pin {*}$box
    }
    $pin setPlacementStatus FIRM
    puts "ir: $net_name fed over [llength $boxes] pin shapes on [[lindex $boxes 0 0] getName]"
}

foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $data/$net_name.voltage.csv -error_file $data/$net_name.errors.txt
}
