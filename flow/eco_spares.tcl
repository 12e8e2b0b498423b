set ::clock_tree_built 1
set eco_net $::env(ECO_NET)
set eco_out $::env(ECO_OUT)
set stage_input $::env(ECO_BASE)/6_final.odb
source flow/open.tcl
set_thread_count 4
file mkdir $eco_out

# The parasitics are read from a copy, because reading them writes the
# corner copies beside the file.
file copy -force [file rootname $stage_input].spef $eco_out/base.spef
read_corner_parasitics $eco_out/base.spef
file delete $eco_out/base.spef $eco_out/base_slow.spef $eco_out/base_fast.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set net [$block findNet $eco_net]
if {$net eq "NULL"} {
  set net [$block findNet [string map {[ \\[ ] \\]} $eco_net]]
}
if {$net eq "NULL"} {
  error "eco_spares: no net $eco_net"
}
set report [open $eco_out/[string map {/ _} $eco_net].txt w]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc show {line} {
  puts $line
  puts $::report $line
}

# PINS OF THE NET
# Slack is the worst over both corners in functional mode.
show "net [$net getName]"
set driver_place {}
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "eco_spares: timing finds [llength $pin] pins for $name"
  }
  lassign [centre $inst] x y
  set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
  if {$role eq "driver"} {
    set driver_place [list $x $y]
  }
  show [format "  %-6s %-48s %-16s (%8.2f, %8.2f)  setup %8.3f  hold %8.3f" $role $name \
    [[$inst getMaster] getName] $x $y [get_property $pin slack_max] [get_property $pin slack_min]]
}
if {$driver_place eq ""} {
  error "eco_spares: net [$net getName] has no cell driver"
}

# FREE SPARES NEAR THE DRIVER
# A spare is free while every input sits on a tie net and no output is
# joined. The three nearest of each master are listed.
set by_master [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master in $tie_masters} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$pin_net ne "NULL"} {
        set free 0
      }
    } elseif {$pin_net eq "NULL"} {
      set free 0
    } else {
      set tied 0
      foreach other [$pin_net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] in $tie_masters} {
          set tied 1
        }
      }
      if {!$tied} {
        set free 0
      }
    }
  }
  if {!$free} {
    continue
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - [lindex $driver_place 0]) + abs($y - [lindex $driver_place 1])}]
  dict lappend by_master $master [list $distance [$inst getName] $x $y]
}
if {[dict size $by_master] == 0} {
  error "eco_spares: the database has no free spare cell"
}
show "free spares nearest the driver (distance in x plus y)"
foreach master [lsort [dict keys $by_master]] {
  foreach spare [lrange [lsort -real -index 0 [dict get $by_master $master]] 0 2] {
    lassign $spare distance name x y
    show [format "  %-16s %-28s (%8.2f, %8.2f)  %7.1f um" $master $name $x $y $distance]
  }
}
close $report
