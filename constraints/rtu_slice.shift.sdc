# Traversal slice, scan shift mode (ps, fF)

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan shifting
# Every flop takes its scan input in this mode, and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
# Views for the top are written with sdc_views set, because the timing model would count a driver into every arc.
if {![info exists ::sdc_views] || !$::sdc_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The box outputs drive the top's M7 run to its bottom edge, 30 fF as in the functional mode.
set_load 30 [get_ports {box_req_valid box_req_data* box_rsp_ready}]

# Every port at 40% of the shift period, against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0 $outputs
