# CLOCKS
# The tester drives both clock ports at 20 MHz.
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
# Shift mode selects the scan inputs of every flop and forces the clock gates open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses both reset synchronizers, so the reset ports reach the flops directly.
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set reg_edge [at_mean_arrival clk_reg]

# SCAN PORTS
# Chain 0 runs on clk_reg and chains 1 to 7 on clk_core.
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

# FUNCTIONAL PORTS
# They keep their functional budgets against the shift clocks.
set pixel_inputs [get_ports {pix_valid pix_data* pix_state* pix_wave* pix_sof}]
set_input_delay {*}$core_edge -max 3.3 $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs
set_output_delay {*}$core_edge -max 3.3 [get_ports pix_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports pix_ready]

set result_outputs [get_ports {res_valid res_params* res_info*}]
set_input_delay {*}$core_edge -max 4.2 [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_edge -max 4.2 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_edge -max 18.0 $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set_output_delay {*}$reg_edge -max 18.0 $register_outputs
set_output_delay {*}$reg_edge -min 0.0 $register_outputs

# RESETS
# The tester holds both resets still while it shifts. With the synchronizers
# bypassed each port reaches every flop of its domain, and that tree is
# bounded at 20 ns. Removal is left out for the same reason. The input delays
# only place the ports in their domains.
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_edge 0.0 [get_ports rst_reg_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# CLOCK CROSSINGS
# No chain crosses between the clocks, and the tester may drive them apart,
# so the capture paths of the register front end keep the functional bound.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold between clocks that the tester drives apart has no meaning.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
