set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/5_2_eco.odb
source flow/open.tcl
source flow/stage_common.tcl
set_thread_count 8
check_constraints
constrain_after_tree

# NETS ROUTED AGAIN
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
global_route -start_incremental
foreach name $route_again_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "finish: no routed net $name to route again"
  }
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route \
  -output_drc $flow_dir/reports/finish_route_drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer $top_signal_layer \
  -verbose 1
foreach name $route_again_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "finish: net $name has no wire after routing"
  }
}

# FILL
# Decap cells break a Metal1 spacing rule of the kit, so the rows get plain
# fill cells only.
filler_placement {sg13g2_fill_*}
global_connect
check_placement -verbose

# CHECKS
check_antennas -verbose
drt::check_drc -output_file $flow_dir/reports/finish_drc.rpt

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_corner_parasitics $flow_dir/6_final.spef
report_stage final
