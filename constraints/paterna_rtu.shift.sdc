# Paterna-RTU top, scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The page bank view is typical only, so its delays carry 10% each way.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan shifting
# Every flop takes its scan input in this mode, and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# The reset synchronizers are off the chains, so both resets are held inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Every port at 40% of the shift period, against the mean arrival of its own clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set clk_inputs {}
set ring_inputs {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[string match ring_in_* $name] || $name eq "scan_in\[51\]"} {
        lappend ring_inputs $port
    } elseif {$name ni {scan_en rst_n ring_rst_n}} {
        lappend clk_inputs $port
    }
}
set clk_outputs {}
set ring_outputs {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[string match ring_out_* $name] || $name eq "scan_out\[51\]"} {
        lappend ring_outputs $port
    } else {
        lappend clk_outputs $port
    }
}
set_input_delay {*}$outside -max 2000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 2000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Ring crossing
# The ring node reaches the main clock registers through handshake crossings, so each direction is bounded by one
# period instead of being timed between the unrelated clocks.
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
