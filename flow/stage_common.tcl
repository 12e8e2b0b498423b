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
  set hold_with_margin [worst_hold]
  set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
  set clock_pins [get_pins -of_objects $srams -filter "direction == input && name =~ ?_CLK"]
  set_clock_uncertainty -hold 0.05 $clock_pins
  set out [open $summary a]
  puts $out [format "hold_with_repair_margin_ns %.3f (%.2f ns hold uncertainty at the %d SRAM clock pins)" \
    $hold_with_margin $::sram_hold_margin [llength $clock_pins]]
  puts $out [format "hold_constraints_ns %.3f" [worst_hold]]
  close $out
  set_clock_uncertainty -hold $::sram_hold_margin $clock_pins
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
