set block [ord::get_db_block]

# SYNCHRONIZED CORE RESET
set reset_net NULL
set reset_pins 0
foreach inst [$block getInsts] {
  if {![string match u_rst_core_sync.* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pins [llength [lsearch -all [lmap sink [$net getITerms] {[$sink getMTerm] getName}] RESET_B]]
    if {$pins > $reset_pins} {
      set reset_net $net
      set reset_pins $pins
    }
  }
}
if {$reset_net eq "NULL"} {
  error "reset tree: no output of u_rst_core_sync drives a reset pin"
}

# Reset pins behind a net, through the buffers and inverters on the way.
# The cells passed are collected in reset_tree_passed.
proc reset_sinks {net inverted} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
      lappend ::reset_tree_passed $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[reset_sinks [$output getNet] [expr {$inverted ^ ($kind eq "inv")}]]
        }
      }
    } elseif {$inverted} {
      error "reset tree: [$inst getName] takes the inverted core reset"
    } elseif {[[$iterm getMTerm] getName] ne "RESET_B"} {
      error "reset tree: [$inst getName]/[[$iterm getMTerm] getName] is not a reset pin"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set reset_tree_passed {}
set sinks [reset_sinks $reset_net 0]

# Synthesis split the reset's fanout with an inverter pair. Its pins join the
# tree and the pair is removed, so that every reset pin sits at the same depth.
foreach inst $reset_tree_passed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    $iterm disconnect
    if {$net ne $reset_net && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# Flops of the register-port domain take the other synchronizer's reset,
# and a clk_reg flop here would be released on the wrong clock.
foreach iterm $sinks {
  set inst [$iterm getInst]
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk_core"} {
    error "reset tree: [$inst getName] is not clocked by clk_core alone"
  }
  if {[string match u_rst_core_sync.* [$inst getName]]} {
    error "reset tree: the synchronizer flop [$inst getName] takes its own output"
  }
}
puts "reset tree: [llength $sinks] reset pins on [$reset_net getName], [llength $reset_tree_passed] cells removed"

# Splits the members ({iterm x y}) at the wider side into as few groups of
# at most limit members as there can be, each of them near full.
proc split_by_location {members limit} {
  set count [llength $members]
  if {$count <= $limit} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
  set groups [expr {($count + $limit - 1) / $limit}]
  set cut [expr {$count * ($groups / 2) / $groups}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
    [split_by_location [lrange $sorted $cut end] $limit]]
}

# One buffer for each group, placed on the member nearest the group's
# centroid, so that it lands in the group's rows and never on a macro.
proc buffer_groups {groups master level} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach group $groups {
    set x_sum 0
    set y_sum 0
    foreach member $group {
      incr x_sum [lindex $member 1]
      incr y_sum [lindex $member 2]
    }
    set x_mean [expr {$x_sum / [llength $group]}]
    set y_mean [expr {$y_sum / [llength $group]}]
    set nearest [lindex [lsort -integer -index 3 [lmap member $group {
      list {*}$member [expr {abs([lindex $member 1] - $x_mean) + abs([lindex $member 2] - $y_mean)}]
    }]] 0]
    lassign $nearest - x y

    set name rst_core_tree_${level}_[incr index]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm X] connect $net
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::reset_tree_nets ${name}_out
    lappend ::reset_tree_cells $name
    lappend inputs [list [$buffer findITerm A] $x $y]
  }
  return $inputs
}

# CLUSTER BUFFERS
# Every tree net keeps to the Liberty fanout limit of 8, so that no later
# repair has a reason to rebuild it.
set fanout_limit 8
set reset_tree_nets [list [$reset_net getName]]
set reset_tree_cells {}
set db [ord::get_db]
set members [lmap iterm $sinks {list $iterm {*}[[$iterm getInst] getLocation]}]
set inputs [buffer_groups [split_by_location $members $fanout_limit] [$db findMaster sg13g2_buf_4] cluster]

# BRANCH BUFFERS
set level 0
set branch_master sg13g2_buf_8
while {[llength $inputs] > $fanout_limit} {
  set inputs [buffer_groups [split_by_location $inputs $fanout_limit] [$db findMaster $branch_master] branch[incr level]]
  set branch_master sg13g2_buf_16
}

# ROOT
# The root buffer sits on the synchronizer's output cell and drives the top
# branches.
set root_net [odb::dbNet_create $block rst_core_tree_root_out]
set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] rst_core_tree_root]
foreach input $inputs {
  [lindex $input 0] connect $root_net
}
[$root findITerm X] connect $root_net
[$root findITerm A] connect $reset_net
foreach iterm [$reset_net getITerms] {
  if {[$iterm isOutputSignal]} {
    $root setLocation {*}[[$iterm getInst] getLocation]
  }
}
$root setPlacementStatus PLACED
lappend reset_tree_nets rst_core_tree_root_out
lappend reset_tree_cells rst_core_tree_root
puts "reset tree: [llength $reset_tree_cells] buffers, [expr {$level + 2}] levels"

# The nets and buffers are held through every later repair. Left free, the
# repair's crosstalk rule for nets into reset pins cut the tree back into
# chains of up to 14 small buffers.
set_dont_touch [get_nets $reset_tree_nets]
set_dont_touch [get_cells $reset_tree_cells]
