# gatesyn script for one level:
# gatesyn tools/synth.tcl LEVEL KIT_TCL SDC OUT_DIR BLACK_BOXES BOX_LIBS INCLUDE_DIRS RTL_FILES...
lassign $argv level kit_tcl sdc out black_boxes box_libs include_dirs
set rtl_files [lrange $argv 7 end]
source $kit_tcl
set_thread_count 4

# Libraries
# The slow corner's cells come first, so its ps and fF are the units of the run.
read_liberty $kit_libs(SS)
read_liberty $kit_macro_libs

# A black box without a slow view is timed by guesses at 40% and 60% of the period.
foreach lib $box_libs {
    read_liberty $lib
}
read_lef $kit_tech_lef
read_lef $kit_cell_lefs
read_lef $kit_macro_lefs
flow_source $kit_platform/setRC.tcl

# Cells left out
# Scan flops come in later by a swap of each DFFHQN for its SDFH twin, so no flop without a twin is used.
# Clock gates and the reset synchronizer flop appear only where the RTL instantiates them.
# Flops stay RVT, and the fractional drives (xp, x1p) are left out against congestion as in the stock platform.
set_dont_use {
    SDF* DFFHQx4_* DFFLQx4_* DHL* DLL* ICG* DFFASRHQN*
    DFF*_ASAP7_75t_L
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written
# Equivalence and the sign-off RTL check pair registers by name and stored value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Design
set rtl_options [list -top $level]
foreach folder $include_dirs {
    lappend rtl_options -include $folder
}
foreach box $black_boxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$rtl_files
link_design

# Instantiated clock gates stay, the always-enabled ones too. The gate wrapper names its cell u_cell.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *u_cell]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Synthesis margins
# Port budgets count from the registers' clock, so the clocks are ideal here instead of estimated trees.
# A late derate 5% above the layout's leaves room for what placement loses.
set_clock_latency 0 [all_clocks]
set_timing_derate -late 1.10

synthesize -effort high -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_checks -path_count 200 -format end > $out/endpoints.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

write_netlist $out/synth.v
