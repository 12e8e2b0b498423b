set stage_input $::env(FLOW_BUILD)/1_synth.v
source flow/open.tcl
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# AREA OF THE SCAN NETLIST
# Every flop will become its scan twin, so the outline counts the twin's area.
set db [ord::get_db]
set scan_twin [dict create]
foreach {flop twin} $scan_flop_map {
  dict set scan_twin $flop $twin
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [$db findMaster [dict get $scan_twin $name]]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core was sized at RTL freeze for the scan netlist of that time at the
# target utilization, plus the part of the keep-out inside it, and is fixed
# since. Later RTL changes show up as a higher utilization.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set keepout_in_core [expr {($keepout_size - $core_margin_x) * ($keepout_size - $core_margin_y)}]
lassign $frozen_core core_width core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "floorplan: frozen core $core_width x $core_height is off the site grid"
}
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]
if {$utilization > $max_utilization} {
  error [format "floorplan: utilization %.3f in the frozen outline is above %.2f" $utilization $max_utilization]
}

set report [open $flow_dir/reports/floorplan.txt w]
foreach {label value} [list \
    standard_cell_area_um2 $cell_area \
    macro_area_um2 $macro_area \
    target_utilization_at_freeze $target_utilization \
    keepout_in_core_um2 $keepout_in_core \
    core_width_um $core_width \
    core_height_um $core_height \
    die_width_um $die_width \
    die_height_um $die_height \
    aspect_ratio [expr {$die_width / $die_height}] \
    utilization $utilization] {
  puts [format "floorplan %-24s %12.3f" $label $value]
  puts $report [format "%-24s %12.3f" $label $value]
}
close $report

set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_margin_x + $core_width}]
set core_top [expr {$core_margin_y + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO STACKS
# Stacks stand against the north and south core edges. West stacks are flush
# with the west edge, the south-east stack with the east edge, and the
# north-east stack ends one halo short of the keep-out. A stack lists its
# macros from the edge inwards, with the channel between them.
proc snap {value step} {
  return [expr {$step * floor($value / $step + 1e-9)}]
}
set keepout_left [expr {$die_width - $keepout_size}]
set keepout_bottom [expr {$die_height - $keepout_size}]
set macro_boxes {}
foreach {stack names orient} $macro_stacks {
  lassign [split $stack _] side edge
  set edge_y [expr {$edge eq "north" ? $core_top : $core_bottom}]
  foreach name $names {
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL"} {
      error "floorplan: no macro $name.u_macro in the netlist"
    }
    set master [$inst getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    if {$side eq "west"} {
      set x $core_left
    } elseif {$edge eq "north"} {
      set x [snap [expr {$keepout_left - $macro_halo - $width}] $site_width]
    } else {
      set x [snap [expr {$core_right - $width}] $site_width]
    }
    if {$edge eq "north"} {
      set y [snap [expr {$edge_y - $height}] 0.005]
      set edge_y [expr {$y - $macro_channel}]
    } else {
      set y [snap $edge_y 0.005]
      set edge_y [expr {$y + $height + $macro_channel}]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend macro_boxes $name [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
}

# MACRO LEGALITY
# Every macro must lie in the core, on the manufacturing grid, clear of the
# keep-out and of every other macro.
set grid [expr {round([[$db getTech] getManufacturingGrid])}]
set failures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid} {
      lappend failures "$name is off the manufacturing grid"
    }
  }
  if {[um [$box xMin]] < $core_left - 1e-6 || [um [$box yMin]] < $core_bottom - 1e-6 ||
      [um [$box xMax]] > $core_right + 1e-6 || [um [$box yMax]] > $core_top + 1e-6} {
    lappend failures "$name lies outside the core"
  }
  if {[um [$box xMax]] > $keepout_left && [um [$box yMax]] > $keepout_bottom} {
    lappend failures "$name reaches into the keep-out"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}
if {[llength $failures]} {
  error "floorplan: illegal macro placement: [join $failures {; }]"
}

# KEEP-OUT
# No cell and no Metal1 to Metal5 shape may enter the north-east corner.
create_blockage -region [list $keepout_left $keepout_bottom $die_width $die_height]
foreach layer_name $keepout_layers {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer \
    [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# ROWS
# Rows are cut under the macros with their halo. Rows that reach the keep-out
# end at its west side, so that no rail is drawn into it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set keepout_left_dbu [expr {round($keepout_left * $dbu)}]
set keepout_bottom_dbu [expr {round($keepout_bottom * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom_dbu || [$box xMax] <= $keepout_left_dbu} {
    continue
  }
  set row_site [$row getSite]
  set step [$row getSpacing]
  set origin [$row getOrigin]
  set row_name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($keepout_left_dbu - [lindex $origin 0]) / $step}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $row_name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $step
  }
}

# STACK CHANNELS
# The channel of each stack carries the inner pins of the outer macro and
# holds only that macro's read data registers, in a band at its pins. The
# rest of the channel is blocked for cells: logic that global placement put
# there under a partial blockage was pushed up to 270 um out of it by
# legalization, and its wires crowded the channel's ends.
foreach {stack names orient} $macro_stacks {
  lassign $names outer inner
  lassign [dict get $macro_boxes $outer] ox0 oy0 ox1 oy1
  lassign [dict get $macro_boxes $inner] ix0 iy0 ix1 iy1
  set bottom [expr {min($oy1, $iy1) + $macro_halo}]
  set top [expr {max($oy0, $iy0) - $macro_halo}]
  # The rows next to the outer macro's pins stay free of it for the read
  # registers, which are placed there before global placement.
  set register_band [expr {$read_register_rows * $row_height}]
  if {$oy0 < $iy0} {
    set bottom [expr {$oy1 + $macro_halo + $register_band}]
    set top [expr {$iy0 - $macro_halo}]
  } else {
    set bottom [expr {$iy1 + $macro_halo}]
    set top [expr {$oy0 - $macro_halo - $register_band}]
  }
  create_blockage -region [list [expr {min($ox0, $ix0)}] $bottom [expr {max($ox1, $ix1)}] $top]
}

# INNER MACRO ENDS
# Wires that leave a stack's channel at an open end turn round the inner
# macro toward the core, and global routing overflowed by a track or two
# along that end and at the corner that faces the core. Global placement
# puts no cell within macro_corner_clearance of the inner macro's open ends,
# from the channel to past that corner, so that the turning wires find free
# tracks. The blockage is soft, because the read registers along the pin
# edge are placed there before it acts.
foreach {stack names orient} $macro_stacks {
  lassign [split $stack _] side edge
  lassign [dict get $macro_boxes [lindex $names 1]] x0 y0 x1 y1
  foreach corner_x [list $x0 $x1] {
    if {$corner_x - $core_left < $macro_halo || $core_right - $corner_x < $macro_halo} {
      continue
    }
    set bx0 [expr {$corner_x == $x0 ? $x0 - $macro_corner_clearance : $x1 - $macro_halo}]
    set bx1 [expr {$corner_x == $x0 ? $x0 + $macro_halo : $x1 + $macro_corner_clearance}]
    set by0 [expr {$edge eq "north" ? $y0 - $macro_corner_clearance : $y0 - $macro_halo}]
    set by1 [expr {$edge eq "north" ? $y1 + $macro_halo : $y1 + $macro_corner_clearance}]
    create_blockage -soft -region [list $bx0 $by0 $bx1 $by1]
    puts "floorplan: end blockage [list $bx0 $by0 $bx1 $by1]"
  }
}

# CHANNEL MOUTHS
# The logic that drives an outer macro, its hold buffers and the loads of its
# read registers gathered in front of the channel's open end, as densely as
# the placement target allows, and global routing overflowed there by a
# track or two. In front of each open end the cell density is held to
# mouth_density, so that the wires entering the channel find tracks.
foreach {stack names orient} $macro_stacks {
  lassign $names outer inner
  lassign [dict get $macro_boxes $outer] ox0 oy0 ox1 oy1
  lassign [dict get $macro_boxes $inner] ix0 iy0 ix1 iy1
  set my0 [expr {min($oy1, $iy1) - $macro_channel / 2}]
  set my1 [expr {max($oy0, $iy0) + $macro_channel / 2}]
  set x0 [expr {min($ox0, $ix0)}]
  set x1 [expr {max($ox1, $ix1)}]
  set mouths {}
  if {$x0 - $core_left >= $macro_halo} {
    lappend mouths [list [expr {$x0 - $macro_halo - $mouth_depth}] [expr {$x0 - $macro_halo}]]
  }
  if {$core_right - $x1 >= $macro_halo} {
    lappend mouths [list [expr {$x1 + $macro_halo}] [expr {min($x1 + $macro_halo + $mouth_depth, $core_right)}]]
  }
  foreach mouth $mouths {
    lassign $mouth mx0 mx1
    create_blockage -region [list $mx0 $my0 $mx1 $my1] -max_density $mouth_density
    puts "floorplan: mouth blockage [list $mx0 $my0 $mx1 $my1] at $mouth_density%"
  }
}

# EDGE SLOTS
# Between a stack's outer side and the die edge lies a slot about as wide
# as the core margin, with room for only 7 to 20 tracks a layer. The read data of
# the outer macro took it as a short cut out of the channel and overflowed
# there, so the slot is closed to routing and the channel empties through
# its inner end.
set edge_slots 0
foreach {stack names orient} $macro_stacks {
  set boxes {}
  foreach name $names {
    lappend boxes [dict get $macro_boxes $name]
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  # Each slot keeps 1 um from the stack, or wires that end at the channel's
  # outer end break the spacing to its edge.
  set slots {}
  if {$x0 - $core_left < $macro_halo} {
    lappend slots [list 0 $y0 [expr {$x0 - 1.0}] $y1]
  }
  if {$core_right - $x1 < $macro_halo} {
    lappend slots [list [expr {$x1 + 1.0}] $y0 $die_width $y1]
  }
  if {$y0 - $core_bottom < $macro_halo} {
    lappend slots [list $x0 0 $x1 [expr {$y0 - 1.0}]]
  }
  if {$core_top - $y1 < $macro_halo} {
    lappend slots [list $x0 [expr {$y1 + 1.0}] $x1 $die_height]
  }
  foreach slot $slots {
    lassign $slot sx0 sy0 sx1 sy1
    foreach layer_name $keepout_layers {
      if {$layer_name eq "Metal1"} {
        continue
      }
      set layer [[$db getTech] findLayer $layer_name]
      odb::dbObstruction_create $block $layer \
        [expr {round($sx0 * $dbu)}] [expr {round($sy0 * $dbu)}] \
        [expr {round($sx1 * $dbu)}] [expr {round($sy1 * $dbu)}]
    }
    incr edge_slots
  }
}
puts "floorplan: $edge_slots edge slots closed to routing"

# PINS
# Each group of ports lies on its edge between the macro stacks, clear of the
# corners and of the keep-out.
set west_low [expr {[lindex [dict get $macro_boxes u_acc_bank2] 3] + $pin_corner_clearance}]
set west_high [expr {[lindex [dict get $macro_boxes u_acc_bank1] 1] - $pin_corner_clearance}]
set east_low [expr {[lindex [dict get $macro_boxes u_vf_table] 3] + $pin_corner_clearance}]
set east_high [expr {$keepout_bottom - $pin_corner_clearance}]
set south_low [expr {[lindex [dict get $macro_boxes u_acc_bank3] 2] + $pin_corner_clearance}]
set south_high [expr {[lindex [dict get $macro_boxes u_stokes_bank2] 0] - $pin_corner_clearance}]
set south_centre [expr {$die_width / 2}]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_edges west]] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_edges east]] -region right:$east_low-$east_high
set_io_pin_constraint -pin_names [ports_matching [dict get $pin_edges south]] -region bottom:$south_low-$south_high
set centre_pins [ports_matching [dict get $pin_edges south_centre]]
set centre_step 10.08
set centre_pin_size {0.3 1.0}
# place_pin takes the centre of the shape, so it sits half a length above the
# edge to keep the whole pin inside the die.
set centre_pin_y [expr {[lindex $centre_pin_size 1] / 2.0}]
set x [expr {$south_centre - $centre_step * ([llength $centre_pins] - 1) / 2.0}]
foreach pin $centre_pins {
  place_pin -pin_name $pin -layer $vertical_pin_layer -location [list [snap $x $track_pitch_x] $centre_pin_y] -pin_size $centre_pin_size
  set x [expr {$x + $centre_step}]
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -min_distance 2 -corner_avoidance $pin_corner_clearance

write_db $flow_dir/2_1_floorplan.odb
write_def $flow_dir/2_1_floorplan.def
