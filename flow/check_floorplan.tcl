source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

set failures 0
proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

read_def $::env(CHECK_PLACED_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
lassign [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height] kx0 ky0 kx1 ky1
proc in_keepout {box} {
  expr {[um [$box xMax]] > $::kx0 && [um [$box yMax]] > $::ky0}
}

# UTILIZATION AT THE FLOORPLAN
# Taken on the scan netlist before placement (its components, with the
# masters' sizes), over the same core less the keep-out.
set scan_def [open $::env(CHECK_SCAN_DEF)]
set area 0.0
set in_components 0
while {[gets $scan_def line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $scan_def
set overlap [expr {max(0.0, [um [$core xMax]] - $kx0) * max(0.0, [um [$core yMax]] - $ky0)}]
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]] - $overlap)}]
result [expr {$utilization >= $target_utilization && $utilization <= $max_utilization}] \
  [format "utilization %.4f at the floorplan, %.2f at RTL freeze, at most %.2f" $utilization $target_utilization $max_utilization]
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
result [expr {abs([um [$die dx]] - $die_width) < 1e-3 && abs([um [$die dy]] - $die_height) < 1e-3}] \
  [format "die %.2f x %.2f um, frozen %.2f x %.2f" [um [$die dx]] [um [$die dy]] $die_width $die_height]
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($ratio - 1.4) <= 0.05}] [format "aspect ratio %.3f, about 1.4" $ratio]

# KEEP-OUT
set inside {}
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox]]} {
    lappend inside [$inst getName]
  }
}
result [expr {[llength $inside] == 0}] "no cell in the keep-out ([llength $inside] found [lrange $inside 0 2])"

set shapes 0
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set names [list [[$box getTechLayer] getName]]
      }
      foreach name $names {
        if {$name in $keepout_layers && [in_keepout $box]} {
          incr shapes
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [in_keepout $box]} {
      incr shapes
    }
  }
}
result [expr {$shapes == 0}] "no Metal1 to Metal5 shape in the keep-out ($shapes found)"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
      [um [$box xMin]] <= $kx0 + 1e-3 && [um [$box yMin]] <= $ky0 + 1e-3 &&
      [um [$box xMax]] >= $kx1 - 1e-3 && [um [$box yMax]] >= $ky1 - 1e-3} {
    set placement_blocked 1
  }
}
result $placement_blocked "placement blockage over the keep-out"
set routing_blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= $kx0 + 1e-3 && [um [$box yMin]] <= $ky0 + 1e-3 &&
      [um [$box xMax]] >= $kx1 - 1e-3 && [um [$box yMax]] >= $ky1 - 1e-3} {
    lappend routing_blocked [[$box getTechLayer] getName]
  }
}
foreach layer $keepout_layers {
  result [expr {$layer in $routing_blocked}] "routing blockage on $layer over the keep-out"
}

# PINS
proc pin_box {bterm} {
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes $box
    }
  }
  return [lindex $boxes 0]
}
set wrong {}
set centre_offset 0.0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  dict for {side patterns} $pin_edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  set box [pin_box $bterm]
  if {$edge eq "" || $box eq "NULL" || $box eq ""} {
    lappend wrong "$name (no edge or no shape)"
    continue
  }
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  switch $edge {
    west { set ok [expr {$x0 <= 1e-3}] }
    east { set ok [expr {$x1 >= $die_width - 1e-3}] }
    south { set ok [expr {$y0 <= 1e-3}] }
    south_centre {
      set ok [expr {$y0 <= 1e-3}]
      set centre_offset [expr {max($centre_offset, abs(($x0 + $x1) / 2 - $die_width / 2))}]
    }
  }
  if {[in_keepout $box]} {
    set ok 0
  }
  if {!$ok} {
    lappend wrong "$name (not on its $edge edge)"
  }
}
result [expr {[llength $wrong] == 0}] "every pin on its edge ([llength $wrong] wrong [lrange $wrong 0 2])"
result [expr {$centre_offset <= 0.05 * $die_width}] [format "core clock and reset within %.1f um of the south centre" $centre_offset]

# MACROS
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set tolerance 0.01
set site_width_tolerance 0.5
foreach {stack names orient} $macro_stacks {
  lassign [split $stack _] side edge
  set previous ""
  foreach name $names {
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL"} {
      result 0 "$name is in the layout"
      continue
    }
    set box [$inst getBBox]
    result [expr {[$inst getOrient] eq $orient}] "$name has orientation $orient ([$inst getOrient])"
    if {$side eq "west"} {
      set ok [expr {abs([um [$box xMin]] - $core_left) <= $tolerance}]
    } elseif {$edge eq "south"} {
      set ok [expr {abs([um [$box xMax]] - $core_right) <= $site_width_tolerance}]
    } else {
      set ok [expr {[um [$box xMax]] <= $kx0 - $macro_halo + $tolerance && [um [$box xMax]] >= $kx0 - $macro_halo - $site_width_tolerance}]
    }
    result $ok "$name stands in the $side stack"
    if {$previous eq ""} {
      if {$edge eq "north"} {
        set ok [expr {abs([um [$box yMax]] - $core_top) <= $tolerance}]
      } else {
        set ok [expr {abs([um [$box yMin]] - $core_bottom) <= $tolerance}]
      }
      result $ok "$name stands against the $edge edge"
    } else {
      if {$edge eq "north"} {
        set gap [expr {[um [$previous yMin]] - [um [$box yMax]]}]
      } else {
        set gap [expr {[um [$box yMin]] - [um [$previous yMax]]}]
      }
      result [expr {abs($gap - $macro_channel) <= $tolerance}] [format "%s lies %.2f um inside its stack neighbour, channel %.0f" $name $gap $macro_channel]
    }
    set previous $box
  }
}

# SCAN CHAINS
# Each chain is traced from scan_in[i] through SCD and Q, across buffers, to
# scan_out[i].
set scan_masters [lmap {flop twin} $scan_flop_map {set twin}]
proc clock_flops {net} {
  set flops {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $::scan_masters} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict set flops [$inst getName] 1
        }
      } elseif {![[$inst getMaster] isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}
set register_flops [clock_flops [[$block findBTerm clk_reg] getNet]]
# The chain may pass buffers, delay cells and inverter pairs that repair put in.
proc next_scan {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending current inverted]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $::scan_masters && [[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
        lappend found $inst
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend pending [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
    if {!$inverted} {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [$bterm getName]
        }
      }
    }
  }
  return [lsort -unique $found]
}
set seen [dict create]
set chains_found 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domain_ok 1
  set end ""
  set last ""
  while {$net ne "NULL" && $length <= 100000} {
    set next [next_scan $net]
    set flops [lsearch -all -inline -not -glob $next scan_out*]
    set ports [lsearch -all -inline -glob $next scan_out*]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0]
      set last [$inst getName]
      dict set seen $last 1
      set on_register [dict exists $register_flops $last]
      if {($index == 0) != $on_register} {
        set domain_ok 0
      }
      incr length
      set net [[$inst findITerm Q] getNet]
    } else {
      if {[llength $ports] == 1} {
        set end [lindex $ports 0]
      }
      break
    }
  }
  set ok [expr {$end eq "scan_out\[$index\]" && $length > 0}]
  if {$ok} {
    incr chains_found
  }
  result $ok "chain $index runs from scan_in\[$index\] to $end through $length flops"
  result $domain_ok "chain $index holds only [expr {$index == 0 ? {clk_reg} : {clk_core}}] flops"
  result [expr {![string match $first_stage_pattern $last]}] "chain $index ends on $last, not on a synchronizer's first stage"
}
# Spare flops belong on no chain, as their clock and reset are tied low.
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
result [expr {$chains_found == $scan_chain_count}] "$chains_found scan chains of $scan_chain_count"
result [expr {[dict size $seen] == $flops}] "[dict size $seen] of $flops flops on a chain"

# ROUTING LAYERS
set top [lindex [split $signal_layers -] 1]
result [expr {$top eq $top_signal_layer}] "signal routing ends at $top, the setting allows $top_signal_layer"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        incr high
      }
    }
  }
}
result [expr {$high == 0}] "no signal pin above $top_signal_layer ($high found)"

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
