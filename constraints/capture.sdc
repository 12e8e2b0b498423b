# CLOCKS
# The tester pulses one clock port at a time at 20 MHz.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Capture keeps the scan muxes on their data inputs and the clock gates on their enables.
set_case_analysis 0 [get_ports scan_en]
# Capture bypasses both reset synchronizers, so the reset ports reach the flops directly.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# PIXEL STREAM (clk_core)
set pixel_inputs [get_ports {pix_valid pix_data* pix_state* pix_wave* pix_sof}]
set_input_delay {*}$core_edge -max 3.3 $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max 3.3 [get_ports pix_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pix_ready]

# RESULT PORT (clk_core)
set result_outputs [get_ports {res_valid res_params* res_info*}]
set_input_delay {*}$core_edge -max 4.2 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 4.2 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# REGISTER PORT (clk_reg)
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_edge -max 18.0 $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set_output_delay {*}$reg_edge -max 18.0 $register_outputs
set_output_delay {*}$reg_edge -min 0.0 $register_outputs

# SCAN PORTS
# Chain 0 runs on clk_reg and chains 1 to 7 on clk_core. The chain ends keep
# their shift budgets against the tester's clocks.
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 10.0 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 10.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$reg_edge -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_edge -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {scan_out[0]}]

# RESETS
# The tester holds both resets inactive while it pulses the clocks, and
# drives them only in patterns of their own with the clocks stopped. With
# the synchronizers bypassed each port reaches every flop of its domain, and
# that tree is bounded at 20 ns as in shift. Removal and hold are left out
# because the ports never change near a clock edge. The input delays only
# place the ports in their domains.
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_edge 0.0 [get_ports rst_reg_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CLOCK CROSSINGS
# Each capture cycle pulses only one of the clocks, so a path between them
# is launched by an earlier pulse (the last shift or an earlier capture) and
# never launched and captured by the same one. Setup keeps the functional
# bound, far inside the tester cycle.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# No pulse both launches and captures such a path, so hold has no meaning.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
