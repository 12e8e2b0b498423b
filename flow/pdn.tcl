set stage_input $::env(FLOW_BUILD)/2_2_scan.odb
source flow/open.tcl

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 straps, which are the block's supply pins.
# TopMetal2 stays free for the chip. Horizontal Metal5 straps between the
# rails left rail segments without a via up, so the cell rows take their
# supply straight from TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}]
# A via stack as wide as the strap drew 5 um pads on Metal2 to Metal5 at
# every rail and closed the upright tracks under each strap, which global
# routing then overflowed; two columns of cuts leave them open.
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer] -max_columns $rail_via_columns

# SRAM GRID
# The macros bring VDD!, VDDARRAY! and VSS! up as upright Metal4 stripes.
# Metal5 straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} \
  -orient {R0 MX} -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $top_strap_layer]

pdngen

# KEEP-OUT
# Straps stop short of the north-east corner on every layer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_left [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_bottom [expr {[$die yMax] - round($keepout_size * $dbu)}]
set clearance [expr {round(($top_strap_width / 2 + 2.0) * $dbu)}]
set strap_right [expr {$keepout_left - $clearance}]

# Box {x0 y0 x1 y1} cut back to where the straps end, or empty if nothing is
# left. Upright straps end at the edge of the keep-out, so that they still
# cover the via stacks on the rail just below it.
proc trim_at_keepout {x0 y0 x1 y1} {
  if {$x1 <= $::keepout_left || $y1 <= $::keepout_bottom} {
    return [list $x0 $y0 $x1 $y1]
  }
  if {$x1 - $x0 > $y1 - $y0} {
    set x1 [expr {min($x1, $::strap_right)}]
  } else {
    set y1 [expr {min($y1, $::keepout_bottom)}]
  }
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Vias beyond the cut ends of the straps go too, or their pads would stay
# behind as stubs below the minimum width.
proc beyond_strap_ends {x1 y1} {
  expr {$y1 > $::keepout_bottom && $x1 > $::strap_right}
}

set trimmed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        if {[beyond_strap_ends [$box xMax] [$box yMax]]} {
          odb::dbSBox_destroy $box
          incr trimmed
        }
        continue
      }
      set kept [trim_at_keepout {*}$corners]
      if {$kept eq $corners} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr trimmed
      if {[llength $kept]} {
        odb::dbSBox_create $wire $layer {*}$kept $shape
      }
    }
  }
}
puts "power grid: $trimmed shapes trimmed at the keep-out"

# The TopMetal1 pins end where their straps end, or the router finds ports
# with no metal under them.
set trimmed_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set changed 0
    foreach box [$bpin getBoxes] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set kept [trim_at_keepout {*}$corners]
      if {$kept ne $corners} {
        set changed 1
      }
      if {[llength $kept]} {
        lappend boxes [list [$box getTechLayer] {*}$kept]
      }
    }
    if {!$changed} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    incr trimmed_pins
    if {[llength $boxes]} {
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus $status
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
    }
  }
}
puts "power grid: $trimmed_pins supply pins trimmed at the keep-out"

# SUPPLY CHECKS
# Every supply pin of every cell and macro must sit on VDD or VSS.
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  error "power grid: [llength $open_pins] supply pins are not connected, such as [lrange $open_pins 0 4]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $flow_dir/2_3_pdn.odb
write_def $flow_dir/2_3_pdn.def
