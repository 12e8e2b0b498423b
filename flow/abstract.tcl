source flow/settings.tcl
set views_dir $flow_dir/views
set work_dir $flow_dir/handoff
file mkdir $views_dir $work_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $flow_dir/6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout_left [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_bottom [expr {[$die yMax] - round($keepout_size * $dbu)}]
set open_layers [concat $keepout_layers $top_strap_layer]

proc in_keepout {x0 y0 x1 y1} {
  expr {$x1 > $::keepout_left && $y1 > $::keepout_bottom && $x0 < [$::die xMax] && $y0 < [$::die yMax]}
}

proc via_name {tech_via block_via} {
  if {$tech_via ne "NULL"} {
    return [$tech_via getName]
  }
  return [$block_via getName]
}

proc box_text {layer x0 y0 x1 y1} {
  format "%s (%.3f %.3f) (%.3f %.3f)" $layer \
    [expr {double($x0) / $::dbu}] [expr {double($y0) / $::dbu}] \
    [expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}]
}

# EMPTY KEEP-OUT
# The abstract may only open the corner if the layout has nothing there on
# any layer: cells (fill included), special and signal wires, vias, pins and
# metal fill.
set found {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend found "cell [$inst getName] ([[$inst getMaster] getName])"
  }
}

set special_shapes 0
set routed_nets 0
set wire_shapes 0
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      incr special_shapes
      if {[$box isVia]} {
        set layer [via_name [$box getTechVia] [$box getBlockVia]]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend found "special wire of [$net getName] on [box_text $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      }
    }
  }

  # Only the nets whose routing reaches over the corner are read shape by shape.
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set bounds [$wire getBBox]
  if {$bounds eq "NULL" || ![in_keepout [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    incr wire_shapes
    if {[in_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      if {[$shape isVia]} {
        set layer [via_name [$shape getTechVia] [$shape getVia]]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend found "wire of [$net getName] on [box_text $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]"
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend found "pin [$bterm getName] on [box_text [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      }
    }
  }
}

foreach fill [$block getFills] {
  set box [odb::Rect]
  $fill getRect $box
  if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend found "fill on [box_text [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
}

if {[llength $found]} {
  error "abstract: [llength $found] objects of the layout lie in the keep-out, such as\n[join [lrange $found 0 9] \n]"
}
puts [format "abstract: keep-out (%.3f %.3f) to (%.3f %.3f) is empty: %d cells, %d special shapes, %d routed nets (%d shapes read), %d pins and %d fill shapes checked" \
  [expr {double($keepout_left) / $dbu}] [expr {double($keepout_bottom) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}] \
  [llength [$block getInsts]] $special_shapes $routed_nets $wire_shapes [llength [$block getBTerms]] [llength [$block getFills]]]

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $work_dir/rainier_mei_uncut.lef

# OPEN CORNER
# The bloated obstruction covers the whole die on each occupied layer. On
# the keep-out layers and TopMetal1 every obstruction rectangle loses the
# corner: what lies west of the keep-out, and what lies below it.
proc dbu_of {text} {
  expr {round($text * $::dbu)}
}

set source [open $work_dir/rainier_mei_uncut.lef]
set lines [split [read $source] \n]
close $source

set output {}
set in_obstruction 0
set layer ""
set cut 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $words eq "END"} {
    set in_obstruction 0
  } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
  } elseif {$in_obstruction && [lindex $words 0] eq "POLYGON"} {
    error "abstract: the obstruction has a polygon on $layer, which cannot be cut: $line"
  } elseif {$in_obstruction && [lindex $words 0] eq "RECT" && $layer in $open_layers} {
    if {[llength $words] != 6 || [lindex $words end] ne ";"} {
      error "abstract: cannot read the obstruction line '$line'"
    }
    lassign [lmap value [lrange $words 1 4] {dbu_of $value}] x0 y0 x1 y1
    if {[in_keepout $x0 $y0 $x1 $y1]} {
      incr cut
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      if {$x0 < $keepout_left} {
        lappend output "${indent}RECT [format {%.3f %.3f %.3f %.3f} [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
          [expr {double(min($x1, $keepout_left)) / $dbu}] [expr {double($y1) / $dbu}]] ;"
      }
      if {$y0 < $keepout_bottom && $x1 > $keepout_left} {
        lappend output "${indent}RECT [format {%.3f %.3f %.3f %.3f} [expr {double(max($x0, $keepout_left)) / $dbu}] \
          [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double(min($y1, $keepout_bottom)) / $dbu}]] ;"
      }
      continue
    }
  }
  lappend output $line
}
if {$cut == 0} {
  error "abstract: no obstruction of $work_dir/rainier_mei_uncut.lef reaches into the keep-out"
}

# FOOTPRINT
# The outline stays the full rectangle, so the block's footprint is given on
# the OVERLAP layer without the corner. Without it a chip placer takes a
# monitor in the keep-out for an overlap with the block.
set obstruction_end [lsearch -exact -all [lmap line $output {string trim $line}] END]
set obstruction_start [lsearch -exact [lmap line $output {string trim $line}] OBS]
if {$obstruction_start < 0} {
  error "abstract: $work_dir/rainier_mei_uncut.lef has no obstruction section"
}
set obstruction_end [lindex [lmap index $obstruction_end {expr {$index > $obstruction_start ? $index : [continue]}}] 0]
set footprint [list "    LAYER OVERLAP ;" \
  [format "      RECT %.3f %.3f %.3f %.3f ;" 0.0 0.0 [expr {double($keepout_left) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {double($keepout_left) / $dbu}] 0.0 [expr {double([$die xMax]) / $dbu}] [expr {double($keepout_bottom) / $dbu}]]]
set output [linsert $output $obstruction_end {*}$footprint]

set lef [open $views_dir/rainier_mei.lef w]
puts -nonewline $lef [join $output \n]
close $lef
puts "abstract: $cut obstruction rectangles cut at the keep-out on $open_layers"
