# Worst setup path into the enable of each clock gate, in one mode
# (ENABLE_PATHS_MODE: func, shift or capture) at the slow corner, from the routed and
# extracted design with the mode's constraints, derates and uncertainty. A
# gate sits earlier in the tree than its registers, so its enable has less
# time than their data. ENABLE_PATHS_SDC replaces the mode's constraints,
# for the check's own bad input; the mode then only names the report.
foreach {name value} [list \
    PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2 \
    SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
    FLOW_BUILD build/flow] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/settings.tcl
source flow/corners.tcl

set mode func
if {[info exists ::env(ENABLE_PATHS_MODE)]} {
  set mode $::env(ENABLE_PATHS_MODE)
}
set mode_sdc constraints/$mode.sdc
if {[info exists ::env(ENABLE_PATHS_SDC)]} {
  set mode_sdc $::env(ENABLE_PATHS_SDC)
}
set corner slow
set def_file $flow_dir/6_final.def
set spef_file [corner_spef $corner]
set report_file $flow_dir/reports/enable_paths_$mode.txt

proc fail {message} {
  puts "ENABLE PATHS FAIL: $message"
  exit 1
}

foreach file [list $def_file $spef_file $mode_sdc $tech_lef $cell_lef {*}$macro_lefs {*}[corner_libs $corner]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# DESIGN AT THE SLOW CORNER
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {[catch {read_def $def_file} message]} {
  fail "reading $def_file: $message"
}
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $mode_sdc]
if {[regexp -nocase {warning|error} $sdc_messages]} {
  fail "constraints gave warnings:\n$sdc_messages"
}
tee -variable spef_messages [list read_spef $spef_file]
if {[regexp -nocase {error} $spef_messages]} {
  fail "parasitics: $spef_messages"
}

# GATE ENABLES
set enables {}
foreach inst [get_cells -hierarchical * -filter "ref_name == $clock_gate_cell"] {
  lappend enables [get_pins -of_objects $inst -filter "name == GATE"]
}
if {[llength $enables] == 0} {
  fail "no $clock_gate_cell in $def_file"
}

# WORST PATHS
tee -quiet -variable slack_text [list report_checks -path_delay max -to $enables -format full_clock_expanded -fields {slew cap fanout} -digits 3 -group_path_count 1]
tee -quiet -variable summary [list report_checks -path_delay max -to $enables -format end -digits 3 -group_path_count 10]
set report [open $report_file w]
puts $report "Enable paths of [llength $enables] clock gates, mode $mode, [corner_full_name $corner], from [file tail $def_file] and [file tail $spef_file]"
puts $report $summary
puts $report $slack_text
close $report

if {![regexp {slack \((MET|VIOLATED)\)} $slack_text]} {
  fail "no timed path into a gate enable in mode $mode"
}
set worst_slack [lindex [regexp -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $slack_text] 1]
if {$worst_slack eq ""} {
  fail "slack of the worst enable path not found"
}
puts "ENABLE PATHS: [llength $enables] gates, mode $mode, worst enable slack $worst_slack ns"
if {$worst_slack < 0} {
  fail "enable path misses setup by $worst_slack ns in mode $mode"
}
puts "ENABLE PATHS PASS"
