set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/4_cts.odb
source flow/open.tcl
source flow/stage_common.tcl
set_thread_count 8
check_constraints
constrain_after_tree
set_routing_layers -signal $signal_layers

# GLOBAL ROUTE
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $flow_dir/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route_repaired

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas -verbose

# DETAILED ROUTE
detailed_route \
  -output_drc $flow_dir/reports/route_drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer $top_signal_layer \
  -verbose 1
check_antennas -verbose

write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_route.spef
read_corner_parasitics $flow_dir/5_route.spef
report_stage route
