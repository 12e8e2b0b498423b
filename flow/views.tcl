# Timing model of the final block, one corner per session, since with both
# corners loaded the fast model gets the slow clock-to-output and hides hold
# misses at the top. The LEF abstract comes from flow/abstract.tcl.
source flow/settings.tcl
source flow/corners.tcl
set corner $::env(VIEW_CORNER)
set views_dir $flow_dir/views
set work_dir $flow_dir/handoff
file mkdir $views_dir $work_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb

# CONSTRAINTS WITHOUT PORT DRIVERS
# The timing model would count the clock port's driving cell into every arc,
# so the views are written from a copy of the functional constraints without
# set_driving_cell. The copy still sources the sign-off clock arrival script,
# so it stays out of the hand-off folder.
set source [open $sdc_file]
set lines [split [read $source] \n]
close $source
set view_sdc $work_dir/func_no_drivers_$corner.sdc
set copy [open $view_sdc w]
set dropped 0
foreach line $lines {
  if {[string match "set_driving_cell*" [string trim $line]]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $copy
if {$dropped == 0} {
  error "views: $sdc_file has no set_driving_cell line to drop"
}

set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $view_sdc]
if {[regexp -nocase {warning|error} $sdc_messages]} {
  error "views: $view_sdc gave warnings:\n$sdc_messages"
}
source $platform_dir/setRC.tcl
read_spef [corner_spef $corner]

# VIEWS
write_timing_model -library_name rainier_mei_$corner $views_dir/rainier_mei_$corner.lib
