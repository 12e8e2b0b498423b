set stage_input $::env(FLOW_BUILD)/3_1_global_place.odb
source flow/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [lmap {flop twin} $scan_flop_map {set twin}]

# Placement kept the temporary tie as it was; the chains replace it now.
[$block findNet scan_tie_low] setDoNotTouch 0
[$block findInst scan_tie_low_cell] setDoNotTouch 0

# DOMAINS
# Chain 0 takes every flop that clk_reg reaches through buffers, the other
# chains take the clk_core flops.
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] in $::scan_masters && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $inst
      } elseif {[$master isBlock] == 0} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}
set register_flops [clock_sinks [[$block findBTerm clk_reg] getNet]]
set core_flops [clock_sinks [[$block findBTerm clk_core] getNet]]
# Spare flops stay off the chains, with their clock and reset tied low.
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match spare_* [$inst getName]]} {
    incr flop_count
  }
}
if {[llength $register_flops] + [llength $core_flops] != $flop_count} {
  error "scan: [expr {$flop_count - [llength $register_flops] - [llength $core_flops]}] flops are on neither clock"
}

# ORDER BY PLACE
# Each chain runs up the west half of its band and down the east half, so
# that both ends lie near the south edge where the scan ports are.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc by_x {a b} {
  return [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}]
}
proc loop_order {flops} {
  set sorted [lsort -command by_x $flops]
  set half [expr {[llength $sorted] / 2}]
  set up [lsort -command by_y [lrange $sorted 0 [expr {$half - 1}]]]
  set down [lsort -decreasing -command by_y [lrange $sorted $half end]]
  return [concat $up $down]
}

# A synchronizer's first stage is followed at once by its second stage, so
# that no chain ends on a first stage.
proc keep_stages_together {chain} {
  set second_stages [dict create]
  foreach inst $chain {
    if {![string match $::first_stage_pattern [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set next [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && $next in $chain} {
        dict lappend second_stages $inst $next
        dict set second_stages $next {}
      }
    }
  }
  set ordered {}
  foreach inst $chain {
    # A second stage is taken only behind its first stage.
    if {[dict exists $second_stages $inst] && [dict get $second_stages $inst] eq {}} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $second_stages $inst]} {
      lappend ordered {*}[dict get $second_stages $inst]
    }
  }
  return $ordered
}

set chains [list [keep_stages_together [loop_order $register_flops]]]
set core_chains [expr {$scan_chain_count - 1}]
set sorted [lsort -command by_x $core_flops]
set total [llength $sorted]
set slices {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend slices [lrange $sorted $first $last]
}

# A synchronizer whose two stages fell into neighbouring slices would end a
# chain on its first stage, so its second stage joins the first one's slice.
for {set index 0} {$index < $core_chains} {incr index} {
  foreach inst [lindex $slices $index] {
    if {![string match $::first_stage_pattern [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      set next [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "D" || $next in [lindex $slices $index]} {
        continue
      }
      for {set other 0} {$other < $core_chains} {incr other} {
        set position [lsearch -exact [lindex $slices $other] $next]
        if {$position >= 0} {
          lset slices $other [lreplace [lindex $slices $other] $position $position]
          lset slices $index [concat [lindex $slices $index] [list $next]]
        }
      }
    }
  }
}
foreach slice $slices {
  lappend chains [keep_stages_together [loop_order $slice]]
}

# STITCH
proc remove_constant_driver {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf* $master] &&
      ![string match sg13g2_inv* $master]} {
    error "scan: scan_out is driven by $master, not by a constant"
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set readers 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
      remove_constant_driver $driver
      odb::dbNet_destroy $net
    }
  }
}

# scan_in[i] feeds the first flop of chain i, each Q feeds the next SCD, and
# a buffer takes the last Q to scan_out[i].
set buffer_master [$db findMaster sg13g2_buf_2]
set index 0
foreach chain $chains {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_term connect $in_net
  }
  set previous $in_net
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties scan_out low, through a tie cell and perhaps buffers or
  # inverters that placement's repair put behind it.
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_constant_driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [centre [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  puts "scan: chain $index has [llength $chain] flops"
  incr index
}

set tie_net [$block findNet scan_tie_low]
if {[llength [$tie_net getITerms]] > 1} {
  error "scan: [expr {[llength [$tie_net getITerms]] - 1}] flops were left out of the chains"
}
odb::dbInst_destroy [$block findInst scan_tie_low_cell]
odb::dbNet_destroy $tie_net

write_db $flow_dir/3_2_scan_chains.odb
write_def $flow_dir/3_2_scan_chains.def
