# Power grid: VDD and VSS from the rails up to the level's supply pins
source [file join [file dirname [info script]] setup.tcl]
read_db $results/4_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/$design.grid.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/5_grid.odb
write_def $results/5_grid.def
