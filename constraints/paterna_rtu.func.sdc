# Paterna-RTU top, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1142.857 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The page bank view is typical only, so its delays carry 10% each way.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan held off
# Shift paths belong to the shift mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# L1 port
set l1_inputs [get_ports {l1_req_ready l1_rsp_valid l1_rsp_tag* l1_rsp_data*}]
set l1_outputs [get_ports {l1_req_valid l1_req_write l1_req_addr* l1_req_be* l1_req_tag* l1_req_wdata* l1_rsp_ready}]
set_input_delay {*}$outside -max 400 $l1_inputs
set_input_delay {*}$outside -min 0 $l1_inputs
set_output_delay {*}$outside -max 400 $l1_outputs
set_output_delay {*}$outside -min 0 $l1_outputs

# Box testers
set box_inputs [get_ports {box*_req_ready box*_rsp_valid box*_rsp_data*}]
set box_outputs [get_ports {box*_req_valid box*_req_data* box*_rsp_ready}]
set_input_delay {*}$outside -max 455 $box_inputs
set_input_delay {*}$outside -min 0 $box_inputs
set_output_delay {*}$outside -max 455 $box_outputs
set_output_delay {*}$outside -min 0 $box_outputs

# Ray dispatch
set ray_inputs [get_ports {ray_valid ray_data*}]
set_input_delay {*}$outside -max 515 $ray_inputs
set_input_delay {*}$outside -min 0 $ray_inputs
set_output_delay {*}$outside -max 515 [get_ports ray_ready]
set_output_delay {*}$outside -min 0 [get_ports ray_ready]

# Leaf hand-off and hit update
set leaf_inputs [get_ports {leaf_ready hit_valid hit_data*}]
set leaf_outputs [get_ports {leaf_valid leaf_data* hit_ready}]
set_input_delay {*}$outside -max 625 $leaf_inputs
set_input_delay {*}$outside -min 0 $leaf_inputs
set_output_delay {*}$outside -max 625 $leaf_outputs
set_output_delay {*}$outside -min 0 $leaf_outputs

# Register ring, 40% of its period
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan chains, 40% of the chain's clock
# Chains 0 to 50 run on clk and chain 51 on ring_clk.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 51} {incr chain} {
    lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 457.143 $clk_scan_inputs
set_input_delay {*}$outside -min 0 $clk_scan_inputs
set_output_delay {*}$outside -max 457.143 $clk_scan_outputs
set_output_delay {*}$outside -min 0 $clk_scan_outputs
set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[51]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[51]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[51]}]

# The chains shift only in the shift mode, which times them at its own period. Here the scan enable is held low, so
# setup from the main clock's scan inputs and into its scan outputs is left to that mode, and hold stays. The
# sign-off equivalence check proves the netlist equal to the RTL with scan_en at 0, and in the RTL a scan input
# reaches no register and a scan output is tied low. Until the flops are swapped for scan flops and stitched, no path
# reaches a scan output, so that exception waits for the scan flops.
set_false_path -setup -from $clk_scan_inputs
if {[llength [get_cells -hierarchical -filter "ref_name =~ SDFH*"]] > 0} {
    set_false_path -setup -to $clk_scan_outputs
}

# Asynchronous resets
# Both resets assert asynchronously into their two-flop synchronizers, so only their delay is bounded and hold is left out.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 500 -from $resets
set_false_path -hold -from $resets

# Ring crossing
# The ring node reaches the main clock registers through handshake crossings, so each direction is bounded by one clk period
# instead of being timed between the unrelated clocks.
set_max_delay -ignore_clock_latency 1142.857 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1142.857 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
