set stage_input $::env(FLOW_BUILD)/3_place.odb
source flow/open.tcl
source flow/stage_common.tcl
set_thread_count 8
check_constraints
set_routing_layers -signal $signal_layers

# CLOCK TREES
# The SRAM clock pins are sinks of the clk_core tree like the flops, and skew
# is bounded so that no skew is spent on data paths.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $clock_tree_cells \
  -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew \
  -useful_skew 0

# CONSTRAINTS BEHIND THE TREE
# The port budgets count from the mean arrival at the registers, so the
# constraints are read again now that the tree has latency.
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $sdc_file]
if {[regexp -nocase {warning|error} $sdc_messages]} {
  error "constraints: $sdc_file gave warnings behind the tree:\n$sdc_messages"
}
check_constraints
constrain_after_tree

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold

# SCAN CAPTURE
time_capture
estimate_parasitics -placement
set ::capture_hold_before_repair [capture_hold]
repair_hold

detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts

write_db $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
