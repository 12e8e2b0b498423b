lassign $argv top_file netlist report_dir stage_dir
set sources [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

# LIBRARIES
set_thread_count 4
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Flops map only to sg13g2_dfrbpq_*, whose scan twin the layout swaps in, and
# the only clock gate is the one that the RTL instantiates.
set_dont_use {sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*}

# SETTINGS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay apart so that every cell carries its unit's instance name.
set top_channel [open $top_file]
set top_text [read $top_channel]
close $top_channel
set unit_names {}
foreach {match name} [regexp -all -inline {\mmei_\w+\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(} $top_text] {
  lappend unit_names $name/x
}
if {[llength $unit_names]} {
  set_keep_hierarchy -as_named $unit_names
}

read_rtl -top rainier_mei {*}$sources
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $stage_dir
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells_by_module.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
report_self_check > $report_dir/synth_self_check.txt
write_netlist -flat -paths $netlist

# CELLS PER UNIT
set count [dict create]
set area [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit top
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> prefix]} {
    set unit $prefix
  }
  dict incr count $unit
  set cell_area [get_property $cell area]
  if {$cell_area eq ""} {
    set cell_area 0
  }
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  dict set area $unit [expr {[dict get $area $unit] + $cell_area}]
}
set out [open $report_dir/synth_cells.csv w]
puts $out "unit,cells,area_um2"
foreach unit [lsort [dict keys $count]] {
  puts $out [format "%s,%d,%.1f" $unit [dict get $count $unit] [dict get $area $unit]]
}
close $out
