# Scan chains, stitched by location after global placement
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}

# Clock port of a pin, found backwards through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Net of a port, made if the port has none
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block "${name}_net"]
    }
    return [$bterm getNet]
}

# Drives a scan output port from a net through a new buffer, in place of the constant that the RTL gives it
proc drive_scan_out {block name net x y} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set terms [$old getITerms]
        if {[llength [$old getBTerms]] == 0 && [llength $terms] == 1 && [[lindex $terms 0] isOutputSignal]} {
            odb::dbInst_destroy [[lindex $terms 0] getInst]
            odb::dbNet_destroy $old
        }
    }
    # The port's net takes the port's own name, and the buffer a name without brackets, because names that
    # append to a bus bit (scan_out[0]_buffer) are not matched between parasitics and the netlist.
    set net_name $name
    if {[$block findNet $net_name] ne "NULL"} {
        set net_name "[string map {[ _ ] {}} $name]_port"
    }
    set port_net [odb::dbNet_create $block $net_name]
    $bterm connect $port_net
    set buffer_name "[string map {[ _ ] {}} $name]_buffer"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $buffer_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Flops by clock
# Each clock's flops are ordered in a serpentine over bands 10 um tall and cut into that clock's chains, which
# the settings give as scan input numbers.
set domains {}
foreach inst $scan_flops {
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
set band [expr {10 * [$block getDbUnitsPerMicron]}]

foreach {clock chains} $scan_chains {
    if {![dict exists $domains $clock]} {
        error "scan_stitch: no scan flops on $clock"
    }
    set order {}
    foreach inst [dict get $domains $clock] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend order [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {lindex $entry 2}]
    set count [llength $chains]
    set total [llength $order]
    set first 0
    foreach chain $chains {
        set last [expr {$first + ($total - $first) / $count - 1}]
        incr count -1
        set flops [lrange $order $first $last]
        set first [expr {$last + 1}]

        # A chain must not end on the first stage of a synchronizer.
        if {[regexp {\.first(\[\d+\])?\$} [[lindex $flops end] getName]]} {
            set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
        }

        set net [port_net $block "scan_in\[$chain\]"]
        foreach inst $flops {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set qn [$inst findITerm QN]
            if {[$qn getNet] eq "NULL"} {
                $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set net [$qn getNet]
        }
        lassign [[lindex $flops end] getLocation] x y
        drive_scan_out $block "scan_out\[$chain\]" $net $x $y
        puts "scan_stitch: chain $chain on $clock, [llength $flops] flops"
    }
}

# Slice chains through the slice ports
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rtu_slice"} {
        lappend slices [$inst getName]
    }
}
foreach name [lsort -dictionary $slices] {
    set slice [$block findInst $name]
    set number [lindex [regexp -all -inline {\d+} $name] 0]
    for {set chain 0} {$chain < $slice_scan_chains} {incr chain} {
        set port [expr {$number * $slice_scan_chains + $chain}]
        # The RTL joins the slice's scan input to its port, behind the port buffer. Joining it to the port again here
        # left the port buffer without a load.
        set source [[$slice findITerm "scan_in\[$chain\]"] getNet]
        set trace [$source getName]
        for {set level 0} {$level < 4 && ![llength [$source getBTerms]]} {incr level} {
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set source [[[$iterm getInst] findITerm A] getNet]
                }
            }
            lappend trace [$source getName]
        }
        if {[lsearch -exact [lmap bterm [$source getBTerms] {$bterm getName}] "scan_in\[$port\]"] < 0} {
            error "scan_stitch: scan_in\[$chain\] of $name is not driven from scan_in\[$port\] (nets $trace)"
        }
        set scan_out [$slice findITerm "scan_out\[$chain\]"]
        if {[$scan_out getNet] eq "NULL"} {
            $scan_out connect [odb::dbNet_create $block "${name}_scan_out_$chain"]
        }
        set box [$scan_out getBBox]
        drive_scan_out $block "scan_out\[$port\]" [$scan_out getNet] [$box xMin] [$box yMin]
    }
}
