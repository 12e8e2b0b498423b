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
global_route -congestion_iterations $route_congestion_rounds -congestion_report_file $flow_dir/reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# REPAIR ON GLOBAL ROUTES
# The repaired design is routed again in full: incremental routing of the
# new buffers left twice the overflow of a full route.
# The design repair runs only where the global routes break a slew,
# capacitance or fanout limit. Run on every net, it split 2,159 nets of seven
# or eight loads that broke none, and setup fell from -0.21 to -0.76 ns.
tee -quiet -variable limit_violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $limit_violators] ne ""} {
  repair_design
}

# Setup repair here only sizes cells: its new buffers landed in crowded
# gcells and left overflow that the first routes did not have. Buffer
# removal is barred too, because with it the repair took buffers out and put
# others in their place.
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal
repair_hold

# SCAN CAPTURE
time_capture
estimate_parasitics -global_routing
set ::capture_hold_before_repair [capture_hold]
repair_hold

detailed_placement

# The markers of the first routes are dropped with their report, so that
# a repaired route without overflow leaves no markers behind.
set first_report $flow_dir/reports/global_route_congestion.rpt
if {[file exists $first_report]} {
  file rename -force $first_report $flow_dir/reports/global_route_first_congestion.rpt
}
set first_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$first_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $first_markers
}
tee -variable repaired_routes [list global_route -congestion_iterations $route_congestion_rounds -congestion_report_file $flow_dir/reports/global_route_congestion.rpt -verbose]
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route_repaired

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas -verbose

write_db $flow_dir/5_1_global_route.odb
write_def $flow_dir/5_1_global_route.def
write_guides $flow_dir/5_1_global_route.guide

# OVERFLOW GATE
# Detailed routing starts only from global routes whose overflow against the
# reduced capacities is within route_overflow_limit. The router reports
# overflow as GRT-9010 and writes one congestion marker per overflowing edge.
set tracks 0
set edges 0
regexp {GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $repaired_routes -> edges tracks
set report_file $flow_dir/reports/global_route_congestion.rpt
set markers 0
if {[file exists $report_file]} {
  set markers [regexp -all {violation type:} [exec cat $report_file]]
}
if {($markers > 0) != ($edges > 0)} {
  error "global route: $markers congestion markers for $edges overflowing edges"
}
if {[regexp -nocase {error} $repaired_routes]} {
  error "global route: errors in the repaired routing:\n$repaired_routes"
}
set overflow_file [open $flow_dir/reports/global_route_overflow.txt w]
puts $overflow_file "overflow after repair: $tracks tracks on $edges gcell edges, limit $route_overflow_limit"
close $overflow_file
if {$tracks > $route_overflow_limit} {
  error "global route: $tracks tracks of overflow on $edges gcell edges after repair, above $route_overflow_limit; detailed routing not started"
}
