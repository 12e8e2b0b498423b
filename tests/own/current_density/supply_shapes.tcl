read_db $::env(CURRENT_DENSITY_ODB)
set block [ord::get_db_block]
set output [open $::env(CURRENT_DENSITY_SHAPES) w]
fconfigure $output -buffersize 1000000
puts $output "source [file normalize $::env(CURRENT_DENSITY_ODB)]"
puts $output "dbu [$block getDbUnitsPerMicron]"

proc via_of {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}

# Master coordinates to the die: the rotation or mirror of each orientation
# as {xx xy yx yy}, then the instance origin
set orient_matrix {
  R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
  MY {-1 0 0 1} MYR90 {0 -1 -1 0} MX {1 0 0 -1} MXR90 {0 1 1 0}
}
proc placed_box {orient origin x0 y0 x1 y1} {
  lassign [dict get $::orient_matrix $orient] xx xy yx yy
  lassign $origin origin_x origin_y
  set ax [expr {$xx * $x0 + $xy * $y0 + $origin_x}]
  set ay [expr {$yx * $x0 + $yy * $y0 + $origin_y}]
  set bx [expr {$xx * $x1 + $xy * $y1 + $origin_x}]
  set by [expr {$yx * $x1 + $yy * $y1 + $origin_y}]
  list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set counts [dict create wires 0 vias 0 pins 0 ports 0]

  # SPECIAL WIRES AND VIAS
  set via_number 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $output "S $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        dict incr counts wires
        continue
      }
      # Via shapes are given about the via's origin, and special vias are
      # never rotated.
      set via [via_of $box]
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] == 0} {
          incr cuts
          set cut_layer [$layer getName]
        } else {
          puts $output "S $name [$layer getName] [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]"
        }
      }
      if {$cuts == 0} {
        error "supply shapes: via [$via getName] of $name has no cut"
      }
      incr via_number
      puts $output "V $name $via_number $cut_layer [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts [$via getName]"
      dict incr counts vias
    }
  }

  # CELL AND MACRO SUPPLY PINS
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} {
      continue
    }
    set orient [$inst getOrient]
    set origin [$inst getOrigin]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry isVia]} {
          error "supply shapes: pin [$inst getName]/[[$iterm getMTerm] getName] has a via, which is not read"
        }
        set layer [$geometry getTechLayer]
        if {[$layer getRoutingLevel] == 0} {
          continue
        }
        set rect [placed_box $orient $origin [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        puts $output "S $name [$layer getName] $rect"
        dict incr counts pins
      }
    }
  }

  # BLOCK PINS
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $output "S $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        dict incr counts ports
      }
    }
  }
  puts "supply shapes: $name [dict get $counts wires] wire shapes, [dict get $counts vias] vias, [dict get $counts pins] pin shapes, [dict get $counts ports] block pin shapes"
}
close $output
