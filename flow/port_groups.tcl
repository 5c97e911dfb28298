# Port groups of each level by interface, with the patterns of their ports, for the budget reports
# The budgets themselves are the constraints' (Paterna-RTU plan, section Port budgets).
set port_groups(rtu_slice) {
    box {box_*}
    config {rst slice_id* cfg_*}
    ray {ray_in_*}
    leaf {leaf_* hit_*}
    miss {miss_*}
    stack {spill_* fill_*}
    scan {scan_in* scan_out*}
}
set port_groups(paterna_rtu) {
    l1 {l1_*}
    box {box*}
    ray {ray_*}
    leaf {leaf_* hit_*}
    ring {ring_in_* ring_out_*}
    scan {scan_in* scan_out*}
    reset {rst_n ring_rst_n}
}

# Inputs and outputs of one group; clocks and the scan enable carry no budget.
proc group_ports {level group direction} {
    set ports {}
    foreach pattern [dict get $::port_groups($level) $group] {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq $direction} {
                lappend ports $port
            }
        }
    }
    return $ports
}
