set stage_input $::env(FLOW_BUILD)/2_4_spares.odb
source flow/open.tcl

# The first flop that a net reaches through at most levels cells, or none.
proc read_register {net levels} {
  set pending [list $net]
  for {set level 0} {$level <= $levels} {incr level} {
    set next {}
    foreach current $pending {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set pending $next
  }
  return ""
}

# The orientation of the row whose bottom edge is at y.
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "no row starts at $y"
}

set_routing_layers -signal $signal_layers

# READ REGISTERS AT THE MACRO PINS
# An SRAM read leaves about 1 ns of the cycle, so the register that takes the
# read data is held just outside the pin, in front of the macro, while the
# rest is placed around it. Neighbouring registers go to staggered rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_step [$site getHeight]
set site_step [$site getWidth]
set core [$block getCoreArea]
set anchored {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]
  set faces_south [expr {[$macro getOrient] eq "R0"}]
  set slot 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set register [read_register [$iterm getNet] $read_register_levels]
    if {$register eq "" || $register in $anchored} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set x [expr {$x - $x % $site_step + [$core xMin] % $site_step}]
    set width [[$register getMaster] getWidth]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    set depth [expr {round($macro_halo * $dbu) + $row_step * ($slot % 3)}]
    if {$faces_south} {
      set y [expr {[$macro_box yMin] - $depth - $row_step}]
    } else {
      set y [expr {[$macro_box yMax] + $depth}]
    }
    # Snap away from the macro, so that the register never lands in its halo.
    if {$faces_south} {
      set y [expr {[$core yMin] + $row_step * (($y - [$core yMin]) / $row_step)}]
    } else {
      set y [expr {[$core yMin] + $row_step * (($y - [$core yMin] + $row_step - 1) / $row_step)}]
    }
    # A flipped cell's origin is not its lower-left corner, so the box is
    # moved onto the row after the orientation is set.
    $register setOrient [row_orient $y]
    $register setLocation $x $y
    set box [$register getBBox]
    $register setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $register setPlacementStatus FIRM
    lappend anchored $register
    incr slot
  }
}
puts "placement: [llength $anchored] read registers held at their macro pins"

# The temporary scan tie and its 20,000 loads stay as they are until the
# chains replace them, since the placer's timing repair would buffer them.
[$block findNet scan_tie_low] setDoNotTouch 1
[$block findInst scan_tie_low_cell] setDoNotTouch 1

# PADDING OF CROWDED UNITS
# Global placement spreads the cells of these units with room beside each.
# Legalization goes without it: with the padding kept there, it moved cells
# up to 270 um to make room and broke the paths of the moved cells.
pad_units 1

# Wire length and routing demand place the cells, not timing. A trial that
# let the placer time the paths pulled logic to the exits of the stack
# channels, and global routing overflowed there (2,033 tracks against 491).
# The routing estimate spreads the crowded areas at the macro corners, and
# it needs the placed pins, so the ports are not left to float.
global_placement -density $place_density -routability_driven

# The read registers stay FIRM through repair and legalization, which
# otherwise pushed some of them out of the crowded stack channels, up to
# 270 um from their pins.

write_db $flow_dir/3_1_global_place.odb
write_def $flow_dir/3_1_global_place.def
