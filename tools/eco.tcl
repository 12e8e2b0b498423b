set ::clock_tree_built 1
set stage_input $::env(FLOW_BUILD)/5_route.odb
source flow/open.tcl
source flow/stage_common.tcl
set_thread_count 8
check_constraints
constrain_after_tree
set_routing_layers -signal $signal_layers

# LIMITS ON THE ROUTED NETS
# A net that detailed routing led round a macro came out far longer than its
# global route (1.8 ns of slew at an SRAM data pin in the first release run),
# and no repair had seen it. The routed design is extracted, its slew and
# capacitance limits, setup and hold are repaired where they break, and the
# touched nets are routed again. At two lanes the routes after the repairs on
# the global routes left an SRAM data pin 0.08 ns short of hold.
# With setup met, -level still upsizes the worst paths: at two lanes one
# synthesizer path kept only 0.09 ns after routing, with weak cells at 1 ns of
# slew, and -level took the routed slack to 0.69 ns.
repair_routed_timing \
  -level \
  -setup_margin $setup_margin \
  -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

write_db $flow_dir/5_2_eco.odb
write_def $flow_dir/5_2_eco.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/5_2_eco.spef
read_corner_parasitics $flow_dir/5_2_eco.spef
report_stage eco
tee -variable limits {report_check_types -max_slew -max_capacitance -violators}
if {[regexp {slew|capacitance} $limits] && [regexp {VIOLATED|violat} $limits]} {
  error "eco: limits still broken after the repair:\n$limits"
}
