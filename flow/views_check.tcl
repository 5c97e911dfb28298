# Port group timing of one level from its hand-off views alone, with the kit's standard cells
source $::env(KIT_TCL)
source [file join [file dirname [info script]] port_groups.tcl]
set design $::env(DESIGN_NAME)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set data $::env(CHECK_DATA)
file mkdir $data
# A plain timer has no thread setting, and the session also runs there.
if {[info commands set_thread_count] ne ""} {
    set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
}

# OpenROAD links a netlist only with a technology, so it reads the kit's LEF and the slices' LEF of the views.
if {[info commands read_lef] ne ""} {
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
        read_lef $lef
    }
    foreach block $::env(BLOCKS) {
        read_lef $views/$block.lef
    }
}

# Libraries and netlist
foreach lib $kit_libs($corner) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
foreach block $::env(BLOCKS) {
    read_liberty $views/${block}_$corner.lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef

# The timer's own report stream, since OpenROAD leaves with_output_to_variable empty for it
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "views_check: no parasitic annotation report for $design"
}
set nets [llength [get_nets *]]
if {$unannotated * 100 > $nets} {
    error "views_check: $unannotated of $nets nets of $design have no parasitics"
}

read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Worst path from the inputs and to the outputs of each port group
foreach {group patterns} $port_groups($design) {
    foreach {side direction option} {in input -from out output -to} {
        set ports [group_ports $design $group $direction]
        foreach check {max min} {
            set file $data/port_${group}_${side}_$check.json
            if {[llength $ports]} {
                report_checks -path_delay $check $option $ports -group_path_count 1 -endpoint_path_count 1 \
                    -sort_by_slack -digits 6 -format json > $file
            } else {
                close [open $file w]
            }
        }
    }
}
puts "views_check: $design $corner [file tail $::env(SDC_FILE)] written to $data"
