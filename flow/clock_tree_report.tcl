# DESIGN
# Sourced behind the tree in a session that holds the design, the report
# takes that design; run alone, it reads the tree stage's database.
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  set stage_input $::env(FLOW_BUILD)/4_cts.odb
  set ::clock_tree_built 1
  source flow/open.tcl
  set_thread_count 4
  set block [ord::get_db_block]
}
set clock_name clk_core
set report_file $flow_dir/reports/clock_tree_$clock_name.txt
if {[info exists ::env(CLOCK_TREE_REPORT)]} {
  set report_file $::env(CLOCK_TREE_REPORT)
}
set dbu [$block getDefUnits]

# PARASITICS
# Placement estimates with the slow corner's scaled capacitance. Arrivals
# are the later of the two corners, which is always the slow one here.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc pin_arrival {inst_name pin_name edge} {
  set pin [get_pins -quiet [string map {\\ {}} $inst_name]/$pin_name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet $inst_name/$pin_name]
  }
  if {[llength $pin] != 1} {
    error "clock tree report: no pin $inst_name/$pin_name"
  }
  set arrival [get_property $pin arrival_max_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock tree report: $inst_name/$pin_name has no clock arrival"
  }
  return $arrival
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [microns $x] [microns $y]]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc report_line {text} {
  lappend ::report_lines $text
}

# ROOT
set root_net [$block findNet $clock_name]
set root_port [lindex [$root_net getBTerms] 0]
set port_box [$root_port getBBox]
set root_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set port_arrival [get_property [get_ports $clock_name] arrival_max_rise]
if {![string is double -strict $port_arrival] || abs($port_arrival) > 1e6} {
  set port_arrival 0.0
}

# TREE WALK
# Every cell on the tree gets its parent, level and arrivals, and the delay
# from the port is split into parts along the way: port to first cell,
# tree cells, wires between tree cells and clock gates. Behind an odd
# number of inverters the edge that the registers use is the falling one.
set cells {}
set sinks {}
set pending [list [list $root_net "" 0 $root_x $root_y $port_arrival {0.0 0.0 0.0 0.0} rise]]
while {[llength $pending] > 0} {
  set next {}
  foreach item $pending {
    lassign $item net parent level driver_x driver_y driver_arrival parts edge
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set xs [list $driver_x]
    set ys [list $driver_y]
    foreach iterm $loads {
      lassign [iterm_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set net_length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$parent ne ""} {
      dict set cells $parent fanout [llength $loads]
      dict set cells $parent net_length $net_length
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      set name [$inst getName]
      set pin [[$iterm getMTerm] getName]
      lassign [iterm_xy $iterm] x y
      set arrival [pin_arrival $name $pin $edge]
      set wire [expr {$arrival - $driver_arrival}]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      lassign $parts port_part cell_part wire_part gate_part
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match sg13g2_*df* $master]} {
        set last $wire
        if {$parent eq ""} {
          set port_part $arrival
          set last 0.0
        }
        lappend sinks [dict create name $name pin $pin driver $parent x $x y $y arrival $arrival \
          parts [list $port_part $cell_part $wire_part $gate_part $last] distance $distance \
          block [[$inst getMaster] isBlock]]
        continue
      }
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output $candidate
        }
      }
      if {$output eq ""} {
        continue
      }
      set output_pin [[$output getMTerm] getName]
      set output_edge $edge
      if {[string match sg13g2_inv_* $master]} {
        set output_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      set output_arrival [pin_arrival $name $output_pin $output_edge]
      set delay [expr {$output_arrival - $arrival}]
      if {$parent eq ""} {
        set port_part $arrival
      } else {
        set wire_part [expr {$wire_part + $wire}]
      }
      if {[string match sg13g2_*lgcp* $master]} {
        set kind gate
        set gate_part [expr {$gate_part + $delay}]
      } else {
        set kind buffer
        set cell_part [expr {$cell_part + $delay}]
      }
      set location [$inst getLocation]
      lassign [iterm_xy $output] out_x out_y
      dict set cells $name [dict create parent $parent level [expr {$level + 1}] kind $kind \
        master $master x [microns [lindex $location 0]] y [microns [lindex $location 1]] \
        input_pin $pin input_arrival $arrival output_arrival $output_arrival delay $delay \
        wire_in $wire distance_in $distance fanout 0 net_length 0.0]
      lappend next [list [$output getNet] $name [expr {$level + 1}] $out_x $out_y $output_arrival \
        [list $port_part $cell_part $wire_part $gate_part] $output_edge]
    }
  }
  set pending $next
}
if {[llength $sinks] == 0} {
  error "clock tree report: $clock_name reaches no register"
}

# ROOT AND SINK SPREAD
set report_lines {}
set sink_x {}
set sink_y {}
set arrivals {}
foreach sink $sinks {
  lappend sink_x [dict get $sink x]
  lappend sink_y [dict get $sink y]
  lappend arrivals [dict get $sink arrival]
}
set centre_x [mean $sink_x]
set centre_y [mean $sink_y]
report_line "Clock tree of $clock_name, placement estimates, slow corner"
report_line ""
report_line [format "Root port at (%.1f, %.1f) um, sink centroid at (%.1f, %.1f) um, %.0f um apart" \
  $root_x $root_y $centre_x $centre_y [expr {abs($root_x - $centre_x) + abs($root_y - $centre_y)}]]
report_line [format "Sinks %d, insertion min %.3f mean %.3f max %.3f ns, spread %.3f ns" \
  [llength $sinks] [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

# LEVELS
report_line ""
report_line [format "%-5s %6s %9s %9s %9s %9s  %s" level cells delay_ns wire_ns dist_um net_um masters]
set max_level 0
dict for {name cell} $cells {
  set level [dict get $cell level]
  set max_level [expr {max($max_level, $level)}]
  dict lappend by_level $level $cell
}
for {set level 1} {$level <= $max_level} {incr level} {
  set delays {}
  set wires {}
  set distances {}
  set lengths {}
  set masters [dict create]
  foreach cell [dict get $by_level $level] {
    lappend delays [dict get $cell delay]
    lappend wires [dict get $cell wire_in]
    lappend distances [dict get $cell distance_in]
    lappend lengths [dict get $cell net_length]
    dict incr masters [dict get $cell master]
  }
  set master_text {}
  foreach master [lsort [dict keys $masters]] {
    lappend master_text "[string map {sg13g2_ {}} $master] [dict get $masters $master]"
  }
  report_line [format "%-5d %6d %9.3f %9.3f %9.1f %9.1f  %s" $level [llength $delays] [mean $delays] \
    [mean $wires] [mean $distances] [mean $lengths] [join $master_text {, }]]
}
report_line "Mean delay of the cells, mean wire delay and driver distance into them, mean length of the nets they drive."

# PORT REGISTERS
# The registers at the end of every path from a data input and at the start
# of every path to a data output, the group that sign-off holds to the mean.
set port_registers [dict create]
set data_inputs [get_ports {pix_valid pix_data* pix_state* pix_wave* pix_sof res_ready reg_req reg_we reg_addr* reg_wdata*}]
set data_outputs [get_ports {pix_ready res_valid res_params* res_info* reg_ack reg_rdata*}]
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  regexp {^(.*)/[^/]+$} [get_full_name [get_property $path endpoint]] -> inst
  dict set port_registers $inst 1
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  regexp {^(.*)/[^/]+$} [get_full_name [get_property $path startpoint]] -> inst
  dict set port_registers $inst 1
}
set tagged {}
foreach sink $sinks {
  dict set sink port [dict exists $port_registers [string map {\\ {}} [dict get $sink name]]]
  lappend tagged $sink
}
set sinks $tagged

# LATENCY SPLIT
set groups [list all {block 0 1} registers {block 0} "port registers" {port 1} "SRAM clock pins" {block 1}]
report_line ""
report_line [format "%-16s %6s %9s %9s %9s %9s %9s %9s %9s" group sinks port_ns cells_ns wires_ns gates_ns last_ns total_ns spread_ns]
foreach {group filter} $groups {
  set key [lindex $filter 0]
  set kinds [lrange $filter 1 end]
  set columns [list {} {} {} {} {}]
  set totals {}
  foreach sink $sinks {
    if {[dict get $sink $key] ni $kinds} {
      continue
    }
    set parts [dict get $sink parts]
    for {set i 0} {$i < 5} {incr i} {
      lset columns $i [concat [lindex $columns $i] [lindex $parts $i]]
    }
    lappend totals [dict get $sink arrival]
  }
  if {[llength $totals] == 0} {
    continue
  }
  set means {}
  foreach column $columns {
    lappend means [mean $column]
  }
  report_line [format "%-16s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $group [llength $totals] {*}$means [mean $totals] \
    [expr {[tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]}]]
}

# CLOCK GATES
# A gate's registers are the sinks behind it, through the tree below it.
report_line ""
report_line [format "%-38s %5s %14s %6s %8s %8s %7s %7s %7s" gate level location sinks dist_um span_um clk_ns gate_ns sink_ns]
set behind [dict create]
foreach sink $sinks {
  set ancestor [dict get $sink driver]
  while {$ancestor ne ""} {
    if {[dict get $cells $ancestor kind] eq "gate"} {
      dict lappend behind $ancestor $sink
    }
    set ancestor [dict get $cells $ancestor parent]
  }
}
set gate_count 0
dict for {name cell} $cells {
  if {[dict get $cell kind] ne "gate"} {
    continue
  }
  incr gate_count
  set behind_x {}
  set behind_y {}
  set behind_arrival {}
  if {[dict exists $behind $name]} {
    foreach sink [dict get $behind $name] {
      lappend behind_x [dict get $sink x]
      lappend behind_y [dict get $sink y]
      lappend behind_arrival [dict get $sink arrival]
    }
  }
  set distance 0.0
  set span 0.0
  if {[llength $behind_x] > 0} {
    set distance [expr {abs([dict get $cell x] - [mean $behind_x]) + abs([dict get $cell y] - [mean $behind_y])}]
    set span [expr {[tcl::mathfunc::max {*}$behind_x] - [tcl::mathfunc::min {*}$behind_x] \
                    + [tcl::mathfunc::max {*}$behind_y] - [tcl::mathfunc::min {*}$behind_y]}]
  }
  report_line [format "%-38s %5d %14s %6d %8.1f %8.1f %7.3f %7.3f %7.3f" [string map {\\ {}} $name] \
    [dict get $cell level] [format "(%.0f,%.0f)" [dict get $cell x] [dict get $cell y]] [llength $behind_x] \
    $distance $span [dict get $cell input_arrival] [dict get $cell delay] [mean $behind_arrival]]
}
report_line "Clock gates $gate_count. Distance from the gate to the centroid of its sinks, and their half-perimeter span."

# SINK CLUSTERS
set clusters [dict create]
foreach sink $sinks {
  dict lappend clusters [dict get $sink driver] $sink
}
set cluster_sizes [dict create]
set spans {}
set offsets {}
set last_delays {}
dict for {driver members} $clusters {
  dict incr cluster_sizes [llength $members]
  set xs {}
  set ys {}
  foreach sink $members {
    lappend xs [dict get $sink x]
    lappend ys [dict get $sink y]
    lappend last_delays [lindex [dict get $sink parts] 4]
  }
  lappend spans [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$driver ne ""} {
    set cell [dict get $cells $driver]
    lappend offsets [expr {abs([dict get $cell x] - [mean $xs]) + abs([dict get $cell y] - [mean $ys])}]
  }
}
set size_text {}
foreach size [lsort -integer [dict keys $cluster_sizes]] {
  lappend size_text "$size:[dict get $cluster_sizes $size]"
}
report_line ""
report_line [format "Sink clusters %d, sinks per cluster %s" [dict size $clusters] [join $size_text " "]]
report_line [format "Cluster span mean %.1f max %.1f um, driver to centroid mean %.1f um, last net delay mean %.3f max %.3f ns" \
  [mean $spans] [tcl::mathfunc::max {*}$spans] [mean $offsets] [mean $last_delays] [tcl::mathfunc::max {*}$last_delays]]

# LONGEST BRANCHES
# The latest sink behind each clock gate and the latest ungated one, so
# that the five branches take different ways through the tree.
set shown {}
set branch_count 0
set order {}
foreach sink $sinks {
  lappend order [list [dict get $sink arrival] $sink]
}
foreach entry [lsort -real -decreasing -index 0 $order] {
  set sink [lindex $entry 1]
  set driver [dict get $sink driver]
  set branch ungated
  set ancestor $driver
  while {$ancestor ne ""} {
    if {[dict get $cells $ancestor kind] eq "gate"} {
      set branch $ancestor
      break
    }
    set ancestor [dict get $cells $ancestor parent]
  }
  if {$branch in $shown} {
    continue
  }
  lappend shown $branch
  incr branch_count
  report_line ""
  report_line [format "Branch %d to %s/%s at (%.0f, %.0f), %.3f ns" $branch_count \
    [string map {\\ {}} [dict get $sink name]] [dict get $sink pin] [dict get $sink x] [dict get $sink y] [dict get $sink arrival]]
  report_line [format "  %-5s %-44s %-14s %14s %8s %8s %8s %8s" level cell master location dist_um wire_ns cell_ns arrival]
  set path {}
  set current $driver
  while {$current ne ""} {
    set path [linsert $path 0 $current]
    set current [dict get $cells $current parent]
  }
  foreach name $path {
    set cell [dict get $cells $name]
    report_line [format "  %-5d %-44s %-14s %14s %8.1f %8.3f %8.3f %8.3f" [dict get $cell level] \
      [string map {\\ {}} $name] [dict get $cell master] [format "(%.0f,%.0f)" [dict get $cell x] [dict get $cell y]] \
      [dict get $cell distance_in] [dict get $cell wire_in] [dict get $cell delay] [dict get $cell output_arrival]]
  }
  report_line [format "  %-5s %-44s %-14s %14s %8.1f %8.3f %8s %8.3f" sink "" "" "" [dict get $sink distance] \
    [lindex [dict get $sink parts] 4] "" [dict get $sink arrival]]
  if {$branch_count == 5} {
    break
  }
}

set out [open $report_file w]
puts $out [join $report_lines \n]
close $out
puts [join $report_lines \n]
