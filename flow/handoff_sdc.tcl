source flow/settings.tcl
set mode $::env(VIEW_MODE)
set mode_sdc constraints/$mode.sdc
set views_dir $flow_dir/views
set work_dir $flow_dir/handoff
file mkdir $views_dir $work_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_def $flow_dir/6_final.def
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_final_$corner.spef
}

# CONSTRAINTS AHEAD OF THE PORT BUDGETS
# Everything above the sign-off clock arrival script (clocks, case analysis,
# derates, drivers and loads) is read first, because the arrivals depend on
# all of it.
set source [open $mode_sdc]
set lines [split [string trimright [read $source] \n] \n]
close $source
set budgets [lsearch -exact $lines "source /opt/signoff/sdc.tcl"]
if {$budgets < 0} {
  error "handoff: $mode_sdc does not source the sign-off clock arrival script"
}
set head_sdc $work_dir/${mode}_head.sdc
set head [open $head_sdc w]
puts $head [join [lrange $lines 0 [expr {$budgets - 1}]] \n]
close $head
set ::clock_tree_built 1
read_sdc $head_sdc

# CLOCK ARRIVAL AT THE REGISTERS
# For each clock and corner, the mean over its rising-edge registers of the
# arrival midway between early and late. Macros, clock gates and registers
# that drive a clock are not sinks of the tree and are left out. The
# reference register is the one nearest that mean at both corners.
proc rising_arrivals {clock} {
  with_output_to_variable properties [list report_clock_properties $clock]
  if {![regexp -line "^\\s*$clock\\s+\\S+\\s+(\\S+)\\s+\\S+" $properties -> rise]} {
    error "handoff: no waveform of $clock in\n$properties"
  }
  set pattern "\\($clock \\^\\) r (\\S+):(\\S+)"
  set arrivals {}
  set skipped 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      continue
    }
    set found {}
    foreach scene {slow fast} {
      with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
      if {[regexp $pattern $text -> early late] && [string is double -strict $early] && [string is double -strict $late]} {
        dict set found $scene [list [expr {$early - $rise}] [expr {$late - $rise}]]
      }
    }
    if {[dict size $found] == 2} {
      dict set arrivals [get_full_name $pin] $found
    } else {
      incr skipped
    }
  }
  if {[dict size $arrivals] == 0} {
    error "handoff: no register of $clock has a clock arrival"
  }
  puts "handoff: $clock reaches [dict size $arrivals] registers, $skipped without a rising arrival"
  foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      error "handoff: $clock has falling-edge registers, which the mean would leave out"
    }
  }
  return $arrivals
}

proc mid {times} {
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc reference_register {clock} {
  set arrivals [rising_arrivals $clock]
  foreach scene {slow fast} {
    set sum 0.0
    dict for {pin found} $arrivals {
      set sum [expr {$sum + [mid [dict get $found $scene]]}]
    }
    set mean($scene) [expr {$sum / [dict size $arrivals]}]
  }
  set ranked {}
  dict for {pin found} $arrivals {
    set off 0.0
    foreach scene {slow fast} {
      set off [expr {max($off, abs([mid [dict get $found $scene]] - $mean($scene)))}]
    }
    lappend ranked [list $off $pin]
  }
  set best [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  set found [dict get $arrivals $best]
  puts [format "handoff: %s mean arrival %.4f ns slow, %.4f ns fast; reference %s" \
    $clock $mean(slow) $mean(fast) $best]
  # -max delays take the late arrival at the slow corner and -min delays the
  # early arrival at the fast one, as the reference pin gives them there.
  return [dict create pin $best \
    max [lindex [dict get $found slow] 1] \
    min [lindex [dict get $found fast] 0] \
    fast_late [lindex [dict get $found fast] 1] \
    slow_early [lindex [dict get $found slow] 0]]
}

# REWRITE
# Each port delay against an at_mean_arrival edge becomes one line for each
# of -max and -min with the arrival folded in. The same lines with the reference
# pin go to a second file that the view check times against.
proc port_delay {indent command clock rest} {
  if {![regexp {^((?:-(?:max|min|add_delay) )*)(-?[0-9.]+) (\S.*)$} $rest -> flags value objects]} {
    error "handoff: cannot read the port delay '$command ... $rest'"
  }
  set sides {}
  foreach side {max min} {
    if {[string match "*-$side *" $flags]} {
      lappend sides $side
    }
  }
  if {$sides eq ""} {
    set sides {max min}
  }
  set add [expr {[string match "*-add_delay *" $flags] ? " -add_delay" : ""}]
  set figures $::reference($clock)
  set plain {}
  set pinned {}
  foreach side $sides {
    set arrival [dict get $figures $side]
    if {$command eq "set_input_delay"} {
      set total [expr {$value + $arrival}]
    } else {
      set total [expr {$value - $arrival}]
    }
    lappend plain [format "%s%s -clock %s -%s%s %.3f %s" $indent $command $clock $side $add $total $objects]
    set pin [string map {[ \\[ ] \\]} [dict get $figures pin]]
    lappend pinned [format "%s%s -clock %s -reference_pin \[get_pins {%s}\] -%s%s %s %s" \
      $indent $command $clock $pin $side $add $value $objects]
  }
  return [list [join $plain \n] [join $pinned \n]]
}

set handoff {}
set pinned {}
set edge_clock {}
set in_tree_block 0
foreach line $lines {
  if {$line eq "source /opt/signoff/sdc.tcl"} {
    continue
  }

  # The routed block has its clock trees, so the flow's switch goes.
  if {[regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$} $line]} {
    set in_tree_block 1
    continue
  }
  if {$in_tree_block} {
    if {$line eq "\}"} {
      set in_tree_block 0
    } else {
      lappend handoff [string trimleft $line]
      lappend pinned [string trimleft $line]
    }
    continue
  }

  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    if {![info exists reference($clock)]} {
      set reference($clock) [reference_register $clock]
    }
    if {[dict size $edge_clock] == 0} {
      lappend handoff "# CLOCK ARRIVAL AT THE REGISTERS"
    }
    dict set edge_clock $variable $clock
    set figures $reference($clock)
    lappend handoff [format "# %s arrives at %s, the register nearest its mean arrival on the routed block," \
      $clock [dict get $figures pin]]
    lappend handoff [format "# %.3f ns late at the slow corner and %.3f ns early at the fast one. The port delays below include these in -max and -min." \
      [dict get $figures max] [dict get $figures min]]
    lappend handoff [format "# Its late arrival at the fast corner is %.3f ns and its early arrival at the slow corner %.3f ns." \
      [dict get $figures fast_late] [dict get $figures slow_early]]
    continue
  }

  if {[regexp {^(\s*)(set_input_delay|set_output_delay) \{\*\}\$(\w+) (.*)$} $line -> indent command variable rest]} {
    if {![dict exists $edge_clock $variable]} {
      error "handoff: \$$variable is not set by at_mean_arrival before '$line'"
    }
    lassign [port_delay $indent $command [dict get $edge_clock $variable] $rest] plain_lines pinned_lines
    lappend handoff $plain_lines
    lappend pinned $pinned_lines
    continue
  }

  if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff|\{\*\}\$} $line]} {
    error "handoff: no rewrite for '$line'"
  }
  lappend handoff $line
  lappend pinned $line
}
if {$in_tree_block} {
  error "handoff: the clock tree block of $mode_sdc does not end"
}
if {[dict size $edge_clock] == 0} {
  error "handoff: $mode_sdc takes no clock edge from at_mean_arrival"
}

set out [open $views_dir/rainier_mei_$mode.sdc w]
puts $out [join $handoff \n]
close $out
set out [open $work_dir/rainier_mei_${mode}_reference.sdc w]
puts $out [join $pinned \n]
close $out
puts "handoff: wrote $views_dir/rainier_mei_$mode.sdc"
