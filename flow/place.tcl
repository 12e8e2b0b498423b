set stage_input $::env(FLOW_BUILD)/3_2_scan_chains.odb
source flow/open.tcl
check_constraints
set_routing_layers -signal $signal_layers

# PORT BUFFERS
# Every port but the clocks meets exactly one buffer at its pin, so that the
# chain sees a single known load and drive whatever lies behind the pin.
buffer_ports -inputs -outputs

# CORE RESET TREE
source flow/reset_tree.tcl

# REPAIR
# The shift enable, the register-port reset and other wide nets get their
# buffer trees here, then setup is repaired at the slow corner with both
# corners loaded.
estimate_parasitics -placement
repair_design

# The placer spreads the 13,000 new buffers with the other cells again, with
# the padding of global placement, where legalization alone piled them into
# the solver and overflowed global routing.
pad_units 1
global_placement -incremental -density $place_density -skip_io
pad_units 0

# TIE CELLS AT THE MACRO PINS
# The repair gives each constant macro pin a tie cell of its own, about 200
# per macro on the mask and test pins. Left to the placer, those of an outer
# macro were pushed out of the full register band to the channel's open end,
# and their wires, up to 260 um long, overflowed global routing there. Each
# tie is put into the band's middle row at its pin before legalization, which
# moves it to the nearest free site, and then stays there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set held_ties {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set ties {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set pin_box [$iterm getBBox]
        lappend ties [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$other getInst]]
      }
    }
  }
  set macro_box [$macro getBBox]
  set depth [expr {round($macro_halo * $dbu) + $row_step * ($read_register_rows / 2 - 1)}]
  if {[$macro getOrient] eq "R0"} {
    set y [expr {[$macro_box yMin] - $depth - $row_step}]
    set y [expr {[$core yMin] + $row_step * (($y - [$core yMin]) / $row_step)}]
  } else {
    set y [expr {[$macro_box yMax] + $depth}]
    set y [expr {[$core yMin] + $row_step * (($y - [$core yMin] + $row_step - 1) / $row_step)}]
  }
  if {![dict exists $row_orients $y]} {
    error "tie cells: no row starts at [expr {double($y) / $dbu}] um beside [$macro getName]"
  }
  set free_x [$core xMin]
  foreach entry [lsort -integer -index 0 $ties] {
    lassign $entry pin_x tie
    set width [[$tie getMaster] getWidth]
    set x [expr {max($pin_x - $width / 2, $free_x)}]
    set x [expr {$x + (-($x - [$core xMin])) % $site_step}]
    set x [expr {min($x, [$core xMax] - $width)}]
    $tie setOrient [dict get $row_orients $y]
    $tie setLocation $x $y
    set box [$tie getBBox]
    $tie setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $tie setPlacementStatus PLACED
    set free_x [expr {$x + $width}]
    lappend held_ties [$tie getName]
  }
}
set_dont_touch [get_cells $held_ties]
puts "placement: [llength $held_ties] tie cells moved to their macro pins"

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,clone"
detailed_placement
foreach name $held_ties {
  [$block findInst $name] setPlacementStatus FIRM
}

check_placement -verbose

# REPORTS
estimate_parasitics -placement
set reports $flow_dir/reports
report_worst_slack -max -digits 3 > $reports/place_wns.txt
report_tns -digits 3 >> $reports/place_wns.txt
report_worst_slack -min -digits 3 >> $reports/place_wns.txt
report_checks -path_delay max -group_path_count 50 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/place_paths.txt
report_design_area > $reports/place_area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

# Worst setup paths grouped by the units at their two ends
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.5] {
  set ends {}
  set units {}
  foreach pin [list [$path startpoint] [$path endpoint]] {
    set name [get_full_name $pin]
    lappend ends $name
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
      lappend units $unit
    } elseif {[string first / $name] < 0} {
      lappend units port
    } else {
      lappend units top
    }
  }
  set key [join $units " -> "]
  set slack [sta::time_sta_ui [$path slack]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack {*}$ends]
  }
  lassign [dict get $groups $key] count worst from to
  if {$slack < $worst} {
    lassign $ends from to
    set worst $slack
  }
  dict set groups $key [list [incr count] $worst $from $to]
}
set out [open $reports/place_paths_by_unit.txt w]
puts $out [format "%-36s %6s %9s  %s" "start unit -> end unit" paths worst "worst path"]
set ranked [lmap key [dict keys $groups] {list [lindex [dict get $groups $key] 1] $key}]
foreach entry [lsort -real -index 0 $ranked] {
  set key [lindex $entry 1]
  lassign [dict get $groups $key] count worst from to
  puts $out [format "%-36s %6d %9.3f  %s -> %s" $key $count $worst $from $to]
}
close $out

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
