set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/5_1_global_route.odb
source flow/open.tcl
source flow/stage_common.tcl
set_thread_count 8
check_constraints
constrain_after_tree
set_routing_layers -signal $signal_layers

# DETAILED ROUTE
detailed_route \
  -output_drc $flow_dir/reports/route_drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer $top_signal_layer \
  -verbose 1

# ANTENNAS AFTER ROUTING
# The detailed routes differ from the global ones, and nets broke the
# antenna rule that passed on the global routes. Diodes go in where the
# routed nets break it, and the touched nets are routed again.
proc antenna_violations {} {
  tee -variable report {check_antennas -verbose}
  if {![regexp {Found ([0-9]+) net violations} $report -> count]} {
    error "route: no antenna summary in:\n$report"
  }
  return $count
}
set antenna_rounds 0
while {[set violations [antenna_violations]] > 0} {
  if {[incr antenna_rounds] > 3} {
    error "route: $violations nets still break the antenna rule after three rounds"
  }
  puts "route: antenna round $antenna_rounds for $violations nets"
  repair_antennas sg13g2_antennanp -ratio_margin 20
  detailed_route \
    -output_drc $flow_dir/reports/route_drc.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer $top_signal_layer \
    -verbose 1
}

write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_route.spef
read_corner_parasitics $flow_dir/5_route.spef
report_stage route
