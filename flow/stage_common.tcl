# Constraints and reports shared by the stages behind the clock tree.

# Timing changes on top of the constraints, for repair in the flow only.
proc constrain_after_tree {} {
  # An SRAM needed more hold margin at sign-off than its model shows, so its
  # clock pins get a larger hold uncertainty for the repairs.
  set hold_with_margin [worst_hold]
  set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
  set clock_pins [get_pins -of_objects $srams -filter "direction == input && name =~ ?_CLK"]
  set_clock_uncertainty -hold $::sram_hold_margin $clock_pins
}

# Hold repair with the delay cells, which the other repairs may not use.
# With buffers alone, a hold miss at an SRAM data pin took chains of up to
# eight small buffers, which piled up at the ends of the macros' pin edges.
proc repair_hold {} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $::hold_cells
}

# Worst hold slack over both corners.
proc worst_hold {} {
  tee -quiet -variable text {report_worst_slack -min -digits 3}
  if {![regexp {worst slack min (\S+)} $text -> slack]} {
    error "report_stage: no hold slack in '$text'"
  }
  return $slack
}

# SCAN CAPTURE
# Capture (scan_mode 1, scan_en 0) runs the functional paths on the tester's
# clocks with both reset synchronizers bypassed, and its hold misses fail
# stuck-at patterns. The timer cannot drop constraints once they are read: a
# first named mode replaces the default one, and each later mode only adds
# scenes. So the flow's constraints are read again as mode func, which keeps
# the scenes slow and fast and their parasitics, and capture is timed on
# scenes of its own beside them. From then on every repair sees both modes,
# so a hold repair for capture cannot spend functional setup slack.
set capture_sdc_file constraints/capture.sdc
set capture_scenes {capture_slow capture_fast}

# The router warns when a mode is named, with the codes that tools/tools.mk
# lists. Every other warning while a mode is read is an error, as in the
# flow's first reading of its constraints.
proc read_mode {mode sdc} {
  if {![info exists ::env(LAYOUT_MODE_MESSAGES)]} {
    error "constraints: LAYOUT_MODE_MESSAGES is not set (tools/tools.mk)"
  }
  tee -variable messages [list read_sdc -mode $mode $sdc]
  foreach line [split $messages \n] {
    if {![regexp -nocase {warning|error} $line]} {
      continue
    }
    set expected 0
    foreach code $::env(LAYOUT_MODE_MESSAGES) {
      if {[string match "*$code*" $line]} {
        set expected 1
      }
    }
    if {!$expected} {
      error "constraints: $sdc as mode $mode gave:\n$messages"
    }
  }
}

proc time_capture {} {
  # The first named mode takes the default mode's place, with its scenes.
  # The clock arrival script of the port budgets times the first scene of
  # capture, and the reference pins that it sets hold at every scene.
  read_mode func $::sdc_file
  constrain_after_tree
  set_mode capture
  foreach scene $::capture_scenes libs [list $::slow_libs $::fast_libs] {
    define_scene $scene -mode capture -liberty $libs
  }
  read_mode capture $::capture_sdc_file
  constrain_after_tree
  scale_wire_rc [list \
    capture_slow [dict get $::rc_corner_scales slow] \
    capture_fast [dict get $::rc_corner_scales fast]]
  set_mode func
  set modes [lsort [lmap mode [get_modes] {get_full_name $mode}]]
  if {$modes ne {capture func}} {
    error "capture: the timer holds the modes {$modes}, not capture and func"
  }
}

# Extracted parasitics of the capture scenes, from the corner files that
# read_corner_parasitics wrote beside the nominal SPEF.
proc read_capture_parasitics {spef} {
  foreach scene $::capture_scenes corner {slow fast} {
    read_spef -corner $scene [file rootname $spef]_$corner.spef
  }
}

# Worst hold slack of capture over its scenes.
proc capture_hold {} {
  tee -quiet -variable text [list report_checks -path_delay min -scenes $::capture_scenes \
    -group_path_count 1 -format end -digits 3]
  set slacks [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text]
  if {[llength $slacks] == 0} {
    error "capture: no hold check timed in\n$text"
  }
  set worst inf
  foreach {line slack} $slacks {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Hold uncertainty at the SRAM clock pins in every mode.
proc set_sram_hold_uncertainty {value} {
  set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
  set clock_pins [get_pins -of_objects $srams -filter "direction == input && name =~ ?_CLK"]
  set modes [lmap mode [get_modes] {get_full_name $mode}]
  if {"capture" ni $modes} {
    set_clock_uncertainty -hold $value $clock_pins
    return [llength $clock_pins]
  }
  foreach mode {capture func} {
    set_mode $mode
    set_clock_uncertainty -hold $value $clock_pins
  }
  return [llength $clock_pins]
}

# Timing, area and limit reports of a stage, at both corners.
proc report_stage {stage} {
  set reports $::flow_dir/reports
  set summary $reports/${stage}_wns.txt
  report_worst_slack -max -digits 3 > $summary
  report_tns -max -digits 3 >> $summary
  report_worst_slack -min -digits 3 >> $summary
  report_tns -min -digits 3 >> $summary
  # The hold figures above carry the repair margin at the SRAM clock pins.
  # The reading under the constraints alone, as sign-off times it, follows,
  # so that a negative figure there is a real violation.
  # With capture timed, the figures above are the worst of both modes and
  # the capture lines give its own.
  set hold_with_margin [worst_hold]
  set capture [expr {"capture" in [lmap mode [get_modes] {get_full_name $mode}]}]
  if {$capture} {
    set capture_with_margin [capture_hold]
  }
  set pin_count [set_sram_hold_uncertainty 0.05]
  set out [open $summary a]
  puts $out [format "hold_with_repair_margin_ns %.3f (%.2f ns hold uncertainty at the %d SRAM clock pins)" \
    $hold_with_margin $::sram_hold_margin $pin_count]
  puts $out [format "hold_constraints_ns %.3f" [worst_hold]]
  if {$capture} {
    if {[info exists ::capture_hold_before_repair]} {
      puts $out [format "capture_hold_before_repair_ns %.3f (with the SRAM margin)" $::capture_hold_before_repair]
    }
    puts $out [format "capture_hold_with_repair_margin_ns %.3f" $capture_with_margin]
    puts $out [format "capture_hold_constraints_ns %.3f (%s)" [capture_hold] $::capture_sdc_file]
  }
  close $out
  set_sram_hold_uncertainty $::sram_hold_margin
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end >> $summary
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end >> $summary
  }
  report_checks -path_delay max -group_path_count 50 -format end > $reports/${stage}_endpoints.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/${stage}_hold_paths.txt
  report_clock_skew -digits 3 > $reports/${stage}_skew.txt
  report_design_area > $reports/${stage}_area.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
}
