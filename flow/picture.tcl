source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The die at 2 um a pixel, with no margin, so that marks drawn over the
# picture can be placed from layout coordinates
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set scale [expr {2.0 * $dbu}]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  -resolution 2.0 $::env(PICTURE_PNG)

# SPARE GROUP MARKS
if {[info exists ::env(PICTURE_MARKS)]} {
  array set group_box {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
      continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[info exists group_box($group)]} {
      lassign $group_box($group) x0 y0 x1 y1
      set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    set group_box($group) $edges
  }
  if {[array size group_box] == 0} {
    error "picture: no spare group in $::env(PICTURE_DEF)"
  }

  # Each group framed 6 um wider on every side, since a group is two pixels high
  set margin [expr {6 * $dbu}]
  set top [$die yMax]
  set marks [open $::env(PICTURE_MARKS) w]
  foreach group [lsort [array names group_box]] {
    lassign $group_box($group) x0 y0 x1 y1
    puts $marks [format "rectangle %d,%d %d,%d" \
      [expr {round(($x0 - $margin) / $scale)}] [expr {round(($top - $y1 - $margin) / $scale)}] \
      [expr {round(($x1 + $margin) / $scale)}] [expr {round(($top - $y0 + $margin) / $scale)}]]
  }
  close $marks
  puts "picture: [array size group_box] spare groups marked"
}
