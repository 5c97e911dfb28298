# One level linked flat from its netlists, with the parasitics of every level, at this session's corner
source $::env(KIT_TCL)
set design $::env(DESIGN_NAME)
set corner $::env(CORNER)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# Libraries
# Only the kit's cells and SRAM views are read. A block's Liberty view is left out, so that each block instance links
# to its netlist and is timed as real logic.
foreach lib [concat $kit_libs($corner) $kit_macro_libs] {
    read_liberty $lib
}

# Netlists
# The level's own netlist comes first, then one netlist for each block.
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $design

# Block instances, by the block's name
set block_instances {}
foreach {block spef} $::env(BLOCK_SPEFS) {
    set found {}
    foreach cell [get_cells *] {
        if {[get_property $cell is_hierarchical] && [get_property $cell ref_name] eq $block} {
            lappend found [get_full_name $cell]
        }
    }
    if {![llength $found]} {
        error "flat: no instance of $block in $design"
    }
    dict set block_instances $block $found
}

# Parasitics
# Each file is read before the constraints, because the SDC takes the port budgets from the clock arrivals.
read_spef $::env(SPEF)
dict for {block instances} $block_instances {
    foreach instance $instances {
        read_spef -path $instance [dict get $::env(BLOCK_SPEFS) $block]
    }
}

# The timer lists the nets left without parasitics. Constant nets (the scan enable, ties) are expected there, while
# a file of another stage or level leaves thousands, so more than one net in a hundred stops the run.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat: no parasitic annotation report for $design"
}
set nets [llength [get_nets -hier *]]
puts "flat: $design $corner, $nets nets, $unannotated drivers without parasitics"
if {$unannotated * 100 > $nets} {
    error "flat: $unannotated of $nets nets have no parasitics"
}

# Constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The SRAM views are typical only. The top's constraints derate its own SRAMs by 10%, while those inside the blocks
# are derated by the blocks' constraints, which a flat run does not read, so every SRAM view is derated here.
set sram_cells {}
foreach lib $kit_macro_libs {
    lappend sram_cells {*}[get_lib_cells */[file rootname [file tail $lib]]]
}
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
