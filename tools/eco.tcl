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

# CLOCK PIN SLEW
# Sign-off holds every clock pin to 150 ps at the typical corner, which the
# flow does not time; at the slow corner the same pins read about 1.6 times
# that. In the first build of release 1.2 an inv_4 at the leaf of the
# accumulator's gated tree drove a sink 220 um away, 0.26 ns at slow and
# 163 ps at typical, while every other clock pin stayed under 0.10 ns at
# slow. A leaf driver whose sinks read over clock_pin_slew_slow at the slow
# corner takes the largest cell of its kind.
proc slow_clock_drivers {} {
  set gates [get_cells -quiet -hierarchical * -filter "ref_name == $::clock_gate_cell"]
  set pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $gates -filter "name == CLK"]]
  set drivers {}
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "eco: no slew at [get_full_name $pin]"
    }
    if {$slew <= $::clock_pin_slew_slow} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "eco: [get_full_name $pin] has [llength $driver] drivers"
    }
    puts "eco: clock pin [get_full_name $pin] at [format %.3f $slew] ns, driven by [get_full_name $driver]"
    lappend drivers [get_full_name [get_cells -of_objects $driver]]
  }
  return [lsort -unique $drivers]
}

proc upsize_clock_drivers {names} {
  set changes [dict create]
  foreach name $names {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(sg13g2_(?:buf|inv))_[0-9]+$} $master -> kind] || $master ni $::clock_tree_cells} {
      error "eco: clock driver $name is a $master, not a clock tree cell"
    }
    if {$master eq "${kind}_16"} {
      error "eco: clock driver $name is already a ${kind}_16"
    }
    puts "eco: clock driver $name from $master to ${kind}_16"
    dict set changes $name ${kind}_16
  }
  resize_and_route $changes
}

# CAPACITANCE AT THE CORNERS
# A buffer or inverter over its capacitance limit with the corner parasitics
# takes the next drive strength. In the first build of the start-race mend a
# slew buffer (buf_1) drove 1.4 mm of wire, 0.31 pF against its 0.30 at the
# slow corner, and the repair with the lowered limit undid its own round.
proc capacitance_drivers {violators} {
  set changes [dict create]
  foreach violator $violators {
    lassign $violator kind pin limit
    if {$kind ne "capacitance"} {
      continue
    }
    set cell [get_cells -of_objects [get_pins $pin]]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> kind size]} {
      continue
    }
    set next [expr {$size * 2}]
    if {$next ni {2 4 8 16}} {
      continue
    }
    puts "eco: $pin over its capacitance limit of $limit, $name from $master to ${kind}_$next"
    dict set changes $name ${kind}_$next
  }
  return $changes
}

# The larger cells move their neighbours, so the nets of every moved or
# resized cell lose their wires and are routed again from incremental
# global routes.
proc resize_and_route {changes} {
  set block [ord::get_db_block]
  set names [dict keys $changes]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
  dict for {name master} $changes {
    replace_cell $name $master
  }
  detailed_placement
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now && [string map {\\ {}} $name] ni $names} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route \
    -output_drc $::flow_dir/reports/eco_drc.rpt \
    -bottom_routing_layer Metal2 \
    -top_routing_layer $::top_signal_layer \
    -verbose 1
  tee -variable report {check_antennas -verbose}
  if {![regexp {Found 0 net violations} $report]} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route \
      -output_drc $::flow_dir/reports/eco_drc.rpt \
      -bottom_routing_layer Metal2 \
      -top_routing_layer $::top_signal_layer \
      -verbose 1
  }
}

set scale [dict get $rc_corner_scales slow]
set violators [corner_limit_violators]
set clock_drivers [slow_clock_drivers]
if {[llength $clock_drivers] > 0} {
  upsize_clock_drivers $clock_drivers
  set violators [corner_limit_violators]
  set clock_drivers [slow_clock_drivers]
}
set drivers [capacitance_drivers $violators]
if {[dict size $drivers] > 0} {
  resize_and_route $drivers
  set violators [corner_limit_violators]
  set clock_drivers [slow_clock_drivers]
}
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
  set clock_drivers [slow_clock_drivers]
}

# SCAN CAPTURE
# Capture hold is timed on the routed nets beside the functional constraints,
# and where it misses the hold margin the routed repair runs again, now over
# both modes.
time_capture
read_capture_parasitics $flow_dir/5_2_eco.spef
set ::capture_hold_before_repair [capture_hold]
if {$::capture_hold_before_repair < $hold_margin} {
  repair_routed_timing {*}$repair_args
  set violators [corner_limit_violators]
  read_capture_parasitics $flow_dir/5_2_eco.spef
  set clock_drivers [slow_clock_drivers]
}

write_db $flow_dir/5_2_eco.odb
write_def $flow_dir/5_2_eco.def

# REPORTS
report_stage eco
if {[llength $violators] > 0} {
  error "eco: limits still broken after the repair: $violators"
}
if {[llength $clock_drivers] > 0} {
  error "eco: clock pins still over $clock_pin_slew_slow ns at the slow corner behind $clock_drivers"
}
