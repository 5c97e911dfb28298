# Scan swap: every plain flop becomes its scan twin
source [file join [file dirname [info script]] setup.tcl]
read_db $results/2_pins.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
# DFFHQN becomes SDFH and DFFLQN becomes SDFL, with SE on the scan enable. The reset synchronizers are DFFASRHQN
# cells, which have no twin and stay off the chains. SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFF[HL]Qx} $name]} {
        error "scan_swap: $name has Q, and the twins have only QN; synthesis must not use it"
    }
    if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_[RL])$} $name -> edge drive flavour]} {
        continue
    }

    # The twin has two pins more, so it replaces the flop as a new instance under the same name.
    set instance_name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$flavour] $instance_name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped"

write_db $results/3_scan.odb
write_def $results/3_scan.def
