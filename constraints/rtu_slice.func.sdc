# Traversal slice, functional mode (ps, fF)

# Clock
create_clock -name clk -period 1142.857 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeregfile_32x46 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan held off
# Shift paths belong to the shift mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
# Views for the top are written with sdc_views set, because the timing model would count a driver into every arc.
# The flow's settings can give box_run_slew: the box inputs come over the top's unbuffered M7 run, whose slew at the
# slice pins reached 228 ps at SS, so the flow times them with that slew for setup and with 10 ps for hold (the
# lower slices see a sharp edge; with the long slew both ways their hold fell 2.5 ps short at FF in the top, run
# route-5). Sign-off keeps the BUFx4 driver on every port.
if {![info exists ::sdc_views] || !$::sdc_views} {
    if {[info exists ::box_run_slew]} {
        set driven_inputs {}
        foreach port [all_inputs] {
            if {![string match box_* [get_full_name $port]]} {
                lappend driven_inputs $port
            }
        }
        set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
        set_input_transition -max $::box_run_slew [get_ports {box_req_ready box_rsp_valid box_rsp_data*}]
        set_input_transition -min 10 [get_ports {box_req_ready box_rsp_valid box_rsp_data*}]
    } else {
        set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    }
}
set_load 5 [all_outputs]

# The box outputs drive the top's unbuffered M7 run of about 170 um to its bottom edge. We load them with 30 fF,
# the kit's M7 wire capacitance of 0.147 fF/um over 170 um (25 fF) plus the top's 5 fF port load, so the slice sizes their drivers.
set_load 30 [get_ports {box_req_valid box_req_data* box_rsp_ready}]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Box tester
# These ports carry the top's 455 ps plus the port buffer at the top's bottom edge and the unbuffered M7 run. That
# took 110 ps into the upper slices at SS, so the inputs leave 120 ps and the outputs, whose drivers are strong, 100.
set box_input_budget 575
set box_output_budget 555
set box_inputs [get_ports {box_req_ready box_rsp_valid box_rsp_data*}]
set box_outputs [get_ports {box_req_valid box_req_data* box_rsp_ready}]
set_input_delay {*}$outside -max $box_input_budget $box_inputs
set_input_delay {*}$outside -min 0 $box_inputs
set_output_delay {*}$outside -max $box_output_budget $box_outputs
set_output_delay {*}$outside -min 0 $box_outputs

# Top logic
# Every other port leaves 40% of the period to the top, for its spine wire and the register next to the slice.
set top_budget 457
set top_inputs [get_ports {
    rst slice_id* cfg_root* cfg_invalidate
    ray_in_valid ray_in_data* leaf_ready leaf_release_valid leaf_release_slot* hit_valid hit_data*
    miss_req_ready miss_rsp_valid miss_rsp_data*
    spill_ready fill_req_ready fill_rsp_valid fill_rsp_data*
    scan_in*
}]
set top_outputs [get_ports {
    cfg_busy cfg_visit cfg_miss
    ray_in_ready leaf_valid leaf_data* hit_ready
    miss_req_valid miss_req_data* miss_rsp_ready
    spill_valid spill_data* fill_req_valid fill_req_slot*
    scan_out*
}]
set_input_delay {*}$outside -max $top_budget $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max $top_budget $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
