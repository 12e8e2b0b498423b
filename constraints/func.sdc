# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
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
# The layout flow sets flow_scan_free so that shift paths get hold repair at
# the core rate. Every sign-off mode holds these ports by case analysis.
set scan_free [expr {[info exists ::flow_scan_free] && $::flow_scan_free}]
if {!$scan_free} {
  # Functional mode keeps the scan muxes on their data inputs and the clock gates on their enables.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode keeps both reset synchronizers in the reset path.
  set_case_analysis 0 [get_ports scan_mode]
}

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
# Chain 0 runs on clk_reg and chains 1 to 7 on clk_core. Outside shift mode
# the chain ends keep the pixel port's budget.
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 3.3 $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max 3.3 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_input_delay {*}$reg_edge -max 3.3 [get_ports {scan_in[0]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_edge -max 3.3 [get_ports {scan_out[0]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {scan_out[0]}]

# The flow times the shift enable and the reset bypass at the core rate.
if {$scan_free} {
  set_input_delay {*}$core_edge -max 3.3 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en scan_mode}]
}

# RESETS
# The core reset is sampled by the first flop of its reset chain, and the
# register-port reset asserts asynchronously and is released through its
# synchronizer. Either way only the wire from the port is bounded, at half a
# core period, and the hold and removal checks at the first flops are left
# out. The input delays only place the ports in their domains.
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_edge 0.0 [get_ports rst_reg_n]
set reset_ports [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from $reset_ports
if {$scan_free} {
  # With scan_mode free, each port also reaches every flop of its domain
  # through the bypass mux of its synchronizer. Only shift mode uses that
  # path, so it takes the shift bound of 20 ns, and only the wire to the
  # synchronizer flops keeps the functional bound.
  set synchronizer_resets [get_pins {u_rst_core_sync.stage1*/D u_rst_reg_sync.stage1*/RESET_B u_rst_reg_sync.level_n*/RESET_B}]
  set_max_delay 20.0 -ignore_clock_latency -from $reset_ports
  set_max_delay 4.0 -ignore_clock_latency -from $reset_ports -to $synchronizer_resets
} else {
  set_max_delay 4.0 -ignore_clock_latency -from $reset_ports
}

# CLOCK CROSSINGS
# The register front end passes request and acknowledge through two-flop
# synchronizers, and address, data and read data are held while those levels
# qualify them. One core period bounds every path between the clocks.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# Hold between unrelated clocks has no meaning for these synchronized paths.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
