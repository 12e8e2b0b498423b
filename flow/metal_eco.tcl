set ::clock_tree_built 1
set patch_file $::env(ECO_PATCH)
set eco_out $::env(ECO_OUT)
set stage_input $::env(ECO_BASE)/6_final.odb
source flow/open.tcl
source flow/stage_common.tcl
set_thread_count 4
set_routing_layers -signal $signal_layers
file mkdir $eco_out/reports
set summary [open $eco_out/reports/metal_eco.txt w]
puts $summary "patch $patch_file on $stage_input"

set block [ord::get_db_block]
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set spare_pattern spare_*

# PATCH
# One edit a line, '#' starts a comment:
#   net NAME         a new signal net
#   connect PIN NET  PIN leaves its net, if it has one, and joins NET
#   cut PIN          PIN leaves its net and stays open
# A pin is INSTANCE/PIN as the netlist writes it, without escapes.
proc patch_error {number message} {
  error "metal_eco: $::patch_file line $number: $message"
}

# Names in the database escape brackets; the patch may give them either way.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_pin {number text} {
  set slash [string last / $text]
  if {$slash < 1} {
    patch_error $number "'$text' is not INSTANCE/PIN"
  }
  set inst [find_inst [string range $text 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    patch_error $number "no instance [string range $text 0 [expr {$slash - 1}]]"
  }
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    patch_error $number "no pin $text"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    patch_error $number "$text is a supply pin"
  }
  return $iterm
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_masters} {
      return 1
    }
  }
  return 0
}

if {![file readable $patch_file]} {
  error "metal_eco: cannot read $patch_file"
}
set patch [open $patch_file]
set patch_lines [split [read $patch] \n]
close $patch

set new_nets {}
set edits {}
set edited_pins {}
set arities {net 2 connect 3 cut 2}
set number 0
foreach line $patch_lines {
  incr number
  set fields [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[llength $fields] == 0} {
    continue
  }
  set keyword [lindex $fields 0]
  if {![dict exists $arities $keyword]} {
    patch_error $number "unknown edit '$keyword'"
  }
  if {[llength $fields] != [dict get $arities $keyword]} {
    patch_error $number "'$keyword' takes [expr {[dict get $arities $keyword] - 1}] names"
  }

  if {$keyword eq "net"} {
    set name [lindex $fields 1]
    if {[find_net $name] ne "NULL" || $name in $new_nets} {
      patch_error $number "net $name already exists"
    }
    lappend new_nets $name
    continue
  }

  set iterm [find_pin $number [lindex $fields 1]]
  set name [pin_name $iterm]
  if {[dict exists $edited_pins $name]} {
    patch_error $number "$name is edited twice (line [dict get $edited_pins $name])"
  }
  dict set edited_pins $name $number
  set target ""
  if {$keyword eq "connect"} {
    set target [lindex $fields 2]
    if {$target ni $new_nets} {
      set net [find_net $target]
      if {$net eq "NULL"} {
        patch_error $number "no net $target"
      }
      if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        patch_error $number "$target is not a signal net"
      }
      set target [$net getName]
    }
  }
  set from [$iterm getNet]
  if {$from ne "NULL" && [tie_net $from] && ![string match $spare_pattern [[$iterm getInst] getName]]} {
    patch_error $number "$name is not a spare's pin, and only spare pins may leave a tie net"
  }
  if {$from ne "NULL" && [$from getName] eq $target} {
    patch_error $number "$name is already on $target"
  }
  lappend edits [list $number $iterm $target]
}
if {[llength $edits] == 0} {
  error "metal_eco: $patch_file moves no pin"
}

# CONNECTIONS AFTER THE PATCH
# Every net that gains or loses a pin must end with one driver and at least
# one load, and no input may be left open. A tie net may lose all its loads.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list iterm $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list bterm $bterm]
  }
  return $pins
}

set net_pins [dict create]
foreach name $new_nets {
  dict set net_pins $name {}
}
foreach edit $edits {
  lassign $edit number iterm target
  set from [$iterm getNet]
  if {$from ne "NULL" && ![dict exists $net_pins [$from getName]]} {
    dict set net_pins [$from getName] [net_pins $from]
  }
  if {$target ne "" && ![dict exists $net_pins $target]} {
    dict set net_pins $target [net_pins [$block findNet $target]]
  }
}
foreach edit $edits {
  lassign $edit number iterm target
  set from [$iterm getNet]
  if {$from ne "NULL"} {
    set name [$from getName]
    set kept {}
    foreach pin [dict get $net_pins $name] {
      if {$pin ne [list iterm $iterm]} {
        lappend kept $pin
      }
    }
    dict set net_pins $name $kept
  }
  if {$target ne ""} {
    dict lappend net_pins $target [list iterm $iterm]
  } elseif {[$iterm isInputSignal]} {
    patch_error $number "[pin_name $iterm] is an input and would be left open"
  }
}
foreach {name pins} $net_pins {
  set drivers 0
  set loads 0
  set tie 0
  foreach pin $pins {
    lassign $pin kind object
    if {$kind eq "bterm"} {
      if {[$object getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    } elseif {[$object isOutputSignal]} {
      incr drivers
      if {[[[$object getInst] getMaster] getName] in $tie_masters} {
        set tie 1
      }
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    error "metal_eco: net $name would have $drivers drivers after the patch"
  }
  if {$loads == 0 && !$tie} {
    error "metal_eco: net $name would have no load after the patch"
  }
}
puts "metal_eco: patch accepted, [llength $edits] pins on [dict size $net_pins] nets, [llength $new_nets] new nets"
if {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY)} {
  close $summary
  exit
}

# TIMING BEFORE
# The base parasitics are read from a copy, because reading them writes the
# corner copies beside the file.
file copy -force [file rootname $stage_input].spef $eco_out/base.spef
read_corner_parasitics $eco_out/base.spef
file delete $eco_out/base.spef $eco_out/base_slow.spef $eco_out/base_fast.spef

proc sta_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "metal_eco: timing finds [llength $pin] pins for $name"
  }
  return $pin
}

# Worst setup and hold slack over both corners through each input that the
# patch moves onto a net
proc pin_slacks {stage} {
  foreach edit $::edits {
    lassign $edit number iterm target
    if {$target eq "" || ![$iterm isInputSignal]} {
      continue
    }
    set name [pin_name $iterm]
    set pin [sta_pin $name]
    puts $::summary [format "%-7s %-50s setup %8.3f  hold %8.3f" $stage $name \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
pin_slacks before

# EDITS
# Cells and nets under dont_touch refuse new connections, so the flag is
# taken off those of the edited pins for the edit and put back after routing.
set instances_before [dict create]
foreach inst [$block getInsts] {
  dict set instances_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set untouched {}
foreach edit $edits {
  lassign $edit number iterm target
  set objects [list [$iterm getInst]]
  if {[$iterm getNet] ne "NULL"} {
    lappend objects [$iterm getNet]
  }
  if {$target ne "" && $target ni $new_nets} {
    lappend objects [$block findNet $target]
  }
  foreach object $objects {
    if {[$object isDoNotTouch] && $object ni $untouched} {
      $object setDoNotTouch 0
      lappend untouched $object
    }
  }
}

global_route -start_incremental
foreach name $new_nets {
  odb::dbNet_create $block $name
}
set touched [dict create]
foreach edit $edits {
  lassign $edit number iterm target
  set from [$iterm getNet]
  if {$from ne "NULL"} {
    dict set touched [$from getName] $from
    $iterm disconnect
  }
  if {$target ne ""} {
    set net [$block findNet $target]
    $iterm connect $net
    dict set touched $target $net
  }
  puts $summary "line $number: [pin_name $iterm] to [expr {$target eq {} ? {open} : $target}]"
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_eco: [dict size $touched] nets routed again: [dict keys $touched]"
puts $summary "nets routed again: [dict size $touched] ([join [dict keys $touched] {, }])"
global_route -end_incremental

# ROUTE
set route_args {}
if {[info exists ::env(ECO_ROUTE_ARGS)]} {
  set route_args $::env(ECO_ROUTE_ARGS)
}
detailed_route \
  -output_drc $eco_out/reports/metal_eco_route_drc.rpt \
  -bottom_routing_layer Metal2 \
  -top_routing_layer $top_signal_layer \
  -verbose 1 \
  {*}$route_args
foreach object $untouched {
  $object setDoNotTouch 1
}

# CHECKS
# The base layers must come out as they went in: the same cells with the
# same masters and places, fill included.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $instances_before $name]} {
    lappend changed "$name added"
    continue
  }
  if {[dict get $instances_before $name] ne $now} {
    lappend changed "$name changed"
  }
  dict unset instances_before $name
}
foreach name [dict keys $instances_before] {
  lappend changed "$name removed"
}
if {[llength $changed] > 0} {
  error "metal_eco: [llength $changed] cells differ from the base: [lrange $changed 0 19]"
}
puts $summary "cells unchanged: [llength [$block getInsts]]"

foreach net [dict values $touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "metal_eco: net [$net getName] has no wire after routing"
  }
}

tee -variable antenna_report {check_antennas -verbose}
if {![regexp {Found ([0-9]+) net violations} $antenna_report -> antenna_nets]} {
  error "metal_eco: no antenna summary in:\n$antenna_report"
}
if {$antenna_nets > 0} {
  error "metal_eco: $antenna_nets nets break the antenna rule, and a metal-only change may not add diodes"
}
drt::check_drc -output_file $eco_out/reports/metal_eco_drc.rpt
if {[file size $eco_out/reports/metal_eco_drc.rpt] > 0} {
  error "metal_eco: the routed design has rule markers, see $eco_out/reports/metal_eco_drc.rpt"
}
puts $summary "antenna violations 0, rule markers 0"

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $eco_out/6_final.odb
write_def $eco_out/6_final.def
write_verilog $eco_out/6_final.v

# TIMING AFTER
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_out/6_final.spef
read_corner_parasitics $eco_out/6_final.spef
pin_slacks after
close $summary
constrain_after_tree
set flow_dir $eco_out
report_stage metal_eco
