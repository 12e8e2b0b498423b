set stage_input $::env(FLOW_BUILD)/2_3_pdn.odb
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

# GROUP LENGTH
set group_length 0
foreach {name master_name tie} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  incr group_length [$master getWidth]
}
puts [format "spares: group of %d cells, %.2f um long" [expr {[llength $spare_group] / 3}] [expr {double($group_length) / $dbu}]]

# ROWS
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

# AREAS CLOSED TO SPARES
# Every placement blockage (keep-out, channels, open ends and mouths) and
# every macro with its halo. On a macro's pin side the three rows of read
# registers stay free as well, because global placement puts those
# registers there without regard to other cells. In the stack channels the
# groups then take the last full row of the register band, which keeps the
# channel's middle within reach.
set closed {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($macro_halo * $dbu)}]
set pin_band [expr {$halo + 3 * $row_height}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set below [expr {[$inst getOrient] eq "R0" ? $pin_band : $halo}]
  set above [expr {[$inst getOrient] eq "R0" ? $halo : $pin_band}]
  lappend closed [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $below}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $above}]]
}

# Lower-left corner of the free place nearest to a group centred at x y,
# within distance of it, or an empty list.
proc free_place {x y distance} {
  set best {}
  set best_cost $distance
  set length $::group_length
  set gap [expr {round($::spare_gap * $::dbu)}]
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1 orient
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$dy > $distance} {
      continue
    }
    set row_top [expr {$row_y + $::row_height}]
    set taken {}
    foreach box $::closed {
      lassign $box x0 y0 x1 y1
      if {$y0 < $row_top && $y1 > $row_y && $x0 < $row_x1 && $x1 > $row_x0} {
        lappend taken [list $x0 $x1]
      }
    }
    foreach group $::groups {
      lassign $group gx0 gy0 gx1 gy1
      if {$gy0 == $row_y} {
        lappend taken [list [expr {$gx0 - $gap}] [expr {$gx1 + $gap}]]
      }
    }
    set start $row_x0
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $row_x1 $row_x1]]] {
      lassign $span x0 x1
      # first and last site of the free span on the row's grid
      set left [expr {$row_x0 + $::site_width * (($start - $row_x0 + $::site_width - 1) / $::site_width)}]
      set right [expr {$row_x0 + $::site_width * (($x0 - $row_x0) / $::site_width) - $length}]
      if {$right >= $left} {
        set want [expr {round($x - $length / 2.0)}]
        set want [expr {$row_x0 + $::site_width * round(double($want - $row_x0) / $::site_width)}]
        set place_x [expr {max($left, min($right, $want))}]
        set cost [expr {hypot($place_x + $length / 2.0 - $x, $dy)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $place_x $row_y $orient]
        }
      }
      set start [expr {max($start, $x1)}]
    }
  }
  return $best
}

# Sites of the rows farther than spare_reach from every group, as runs
# {y x_first x_last count} of site centres.
proc uncovered_runs {} {
  set reach [expr {$::spare_reach * $::dbu}]
  set half_site [expr {$::site_width / 2.0}]
  set runs {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set row_x0 [$box xMin]
    set sites [$row getSiteCount]
    set centre_y [expr {$row_y + $::row_height / 2.0}]
    set spans {}
    foreach group $::groups {
      lassign $group gx0 gy0 gx1 gy1
      set dy [expr {max(0.0, $gy0 - $centre_y, $centre_y - $gy1)}]
      if {$dy > $reach} {
        continue
      }
      set width [expr {sqrt($reach * $reach - $dy * $dy)}]
      set first [expr {int(ceil(($gx0 - $width - $row_x0 - $half_site) / $::site_width))}]
      set last [expr {int(floor(($gx1 + $width - $row_x0 - $half_site) / $::site_width))}]
      lappend spans [list $first $last]
    }
    set next 0
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $sites $sites]]] {
      lassign $span first last
      if {$first > $next} {
        set end [expr {min($first, $sites) - 1}]
        if {$end >= $next} {
          lappend runs [list $centre_y [expr {$row_x0 + $half_site + $next * $::site_width}] \
            [expr {$row_x0 + $half_site + $end * $::site_width}] [expr {$end - $next + 1}]]
        }
      }
      set next [expr {max($next, $last + 1)}]
      if {$next >= $sites} {
        break
      }
    }
  }
  return $runs
}

# PLACE ONE GROUP
# Cells abut from the left end in the order of spare_group, each tie cell
# drives the inputs of the gates that name it, and outputs stay open.
proc place_group {index place} {
  lassign $place x y orient
  set prefix [format "spare_g%03d" $index]
  set ties {}
  foreach {name master_name tie} $::spare_group {
    if {$tie ne "-"} {
      continue
    }
    set net [odb::dbNet_create $::block ${prefix}_low_[lindex [split $name _] end]]
    dict set ties [lindex [split $name _] end] $net
  }
  set left $x
  foreach {name master_name tie} $::spare_group {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master ${prefix}_$name]
    $inst setOrient $orient
    $inst setLocation $left $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $left - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
    [$inst findITerm VDD] connect $::vdd
    [$inst findITerm VSS] connect $::vss
    if {$tie eq "-"} {
      [$inst findITerm L_LO] connect [dict get $ties [lindex [split $name _] end]]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties $tie]
        }
      }
    }
    incr left [$master getWidth]
  }
  dict for {tie net} $ties {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $::spare_tie_loads} {
      error "spares: $prefix tie $tie drives $loads inputs, more than $::spare_tie_loads"
    }
  }
  lappend ::groups [list $x $y [expr {$x + $::group_length}] [expr {$y + $::row_height}]]
}

# STAGGERED LATTICE
set groups {}
lassign $spare_pitch pitch_x pitch_y
set pitch_x [expr {$pitch_x * $dbu}]
set pitch_y [expr {$pitch_y * $dbu}]
set shift_limit [expr {$spare_shift_limit * $dbu}]
set dropped 0
for {set line 0} {[set y [expr {[$core yMin] + $pitch_y * ($line + 0.5)}]] < [$core yMax]} {incr line} {
  set offset [expr {$pitch_x * (0.25 + 0.5 * ($line % 2))}]
  for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {set x [expr {$x + $pitch_x}]} {
    set place [free_place $x $y $shift_limit]
    if {$place eq ""} {
      incr dropped
      continue
    }
    place_group [llength $groups] $place
  }
}
set lattice_groups [llength $groups]
puts "spares: $lattice_groups groups on the lattice, $dropped lattice points without a free place"

# GAPS
# A group goes to the middle of the sites still out of reach near the first
# such run; if that leaves the run's first site uncovered, the next group
# goes to that site itself.
set reach [expr {$spare_reach * $dbu}]
while {[llength [set runs [uncovered_runs]]] > 0} {
  if {[llength $groups] > 2 * $lattice_groups} {
    error "spares: [llength $runs] runs of sites still out of reach after [llength $groups] groups"
  }
  lassign [lindex $runs 0] run_y run_x0 run_x1
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach run $runs {
    lassign $run y x0 x1
    set dy [expr {abs($y - $run_y)}]
    if {$dy > $reach} {
      continue
    }
    set width [expr {sqrt($reach * $reach - $dy * $dy)}]
    set x0 [expr {max($x0, $run_x0 - $width)}]
    set x1 [expr {min($x1, $run_x0 + $width)}]
    if {$x1 < $x0} {
      continue
    }
    set sites [expr {($x1 - $x0) / $site_width + 1}]
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0 * $sites}]
    set sum_y [expr {$sum_y + $y * $sites}]
    set count [expr {$count + $sites}]
  }
  set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  if {[info exists last_target] && $last_target eq [list $run_x0 $run_y]} {
    set target [list $run_x0 $run_y]
  }
  set place [free_place {*}$target $reach]
  if {$place eq ""} {
    set place [free_place $run_x0 $run_y $reach]
  }
  if {$place eq ""} {
    error [format "spares: no free place within %.1f um of the site at (%.2f, %.2f)" $spare_reach \
      [expr {$run_x0 / $dbu}] [expr {$run_y / $dbu}]]
  }
  set last_target [list $run_x0 $run_y]
  place_group [llength $groups] $place
}
set gap_groups [expr {[llength $groups] - $lattice_groups}]

# COUNTS
set spare_cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] ||
      [string match sg13g2_decap* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
  }
}
set report [open $flow_dir/reports/spares.txt w]
foreach line [list \
    [format "groups %d (%d on the lattice, %d for gaps)" [llength $groups] $lattice_groups $gap_groups] \
    [format "spare cells %d of %d logic cells, %.2f%%" $spare_cells $logic_cells [expr {100.0 * $spare_cells / $logic_cells}]] \
    [format "every row site within %.1f um of a group" $spare_reach]] {
  puts "spares: $line"
  puts $report $line
}
close $report

write_db $flow_dir/2_4_spares.odb
write_def $flow_dir/2_4_spares.def
