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
set repair_args [list \
  -level \
  -setup_margin $setup_margin \
  -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]]
repair_routed_timing {*}$repair_args

# LIMITS AT THE CORNERS
# The repair extracts at the nominal corner, while the flow's corners scale
# the capacitance by up to 1.12, as sign-off reads it. A buffer at 0.30 pF,
# its limit, passed the repair and broke the limit at the slow corner. Each
# pin that breaks a limit with the corner parasitics gets its limit lowered
# by the corner's scale for one more repair, which then sees it too.
proc corner_limit_violators {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::flow_dir/5_2_eco.spef
  read_corner_parasitics $::flow_dir/5_2_eco.spef
  tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -violators}
  set violators {}
  set kind ""
  foreach line [split $limits "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      if {$kind eq ""} {
        error "eco: limit violation without its kind: $line"
      }
      lappend violators [list $kind $pin $limit]
    }
  }
  if {[regexp {VIOLATED} $limits] && [llength $violators] == 0} {
    error "eco: limit report not understood:\n$limits"
  }
  return $violators
}

set scale [dict get $rc_corner_scales slow]
set violators [corner_limit_violators]
if {[llength $violators] > 0} {
  foreach violator $violators {
    lassign $violator kind pin limit
    puts "eco: $kind limit of $pin lowered from $limit by $scale for the repair"
    if {$kind eq "capacitance"} {
      set_max_capacitance [expr {$limit / $scale}] [get_pins $pin]
    } else {
      set_max_transition [expr {$limit / $scale}] [get_pins $pin]
    }
  }
  repair_routed_timing {*}$repair_args
  set violators [corner_limit_violators]
}

write_db $flow_dir/5_2_eco.odb
write_def $flow_dir/5_2_eco.def

# REPORTS
report_stage eco
if {[llength $violators] > 0} {
  error "eco: limits still broken after the repair: $violators"
}
