# Timing of one level at one mode and corner, as sign-off times it, as raw reports for the level's report
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] port_groups.tcl]
set stage $::env(STAGE)
set mode $::env(MODE)
set data $::env(TIMING_DATA)
file mkdir $data
# The flow times the slice's box inputs with the slew of the top's run (box_run_slew), which read 23 ps less setup
# slack at FF than sign-off. The report, like sign-off, keeps the constraints' port driver on every input.
unset -nocomplain ::box_run_slew

# Layout, from DEF where the session's tool can't read the flow's database
if {[info exists ::env(DEF_FILE)] && $::env(DEF_FILE) ne ""} {
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
        read_lef $lef
    }
    foreach block_views $blocks {
        read_lef $block_views.lef
    }
    read_def $::env(DEF_FILE)
} else {
    read_db $results/$stage.odb
}
read_spef $::env(SPEF_FILE)

# A file of another level or stage leaves most nets without parasitics.
# The timer's own report stream, since OpenROAD leaves with_output_to_variable empty for it
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "timing: no parasitic annotation report for $design"
}
set nets [llength [get_nets *]]
if {$unannotated * 100 > $nets} {
    error "timing: $unannotated of $nets nets of $design have no parasitics"
}

# Constraints, after the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# Parasitics again after the constraints, as sign-off reads them
read_spef $::env(SPEF_FILE)

# Totals
set file [open $data/summary.tcl w]
puts $file [list setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
    hold_wns [worst_slack -min] hold_tns [total_negative_slack -min] unannotated $unannotated nets $nets]
close $file

# Worst paths, one per endpoint
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 6 -format json > $data/setup.json
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 6 -format json > $data/hold.json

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
puts "timing: $design $stage $mode $corner written to $data"
