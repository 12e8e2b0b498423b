source flow/settings.tcl
source flow/corners.tcl
set work_dir $::env(POWER_WORK)
set layout_file $::env(POWER_LAYOUT)
set spef_file $::env(POWER_SPEF)
set activity_file $::env(POWER_PIN_ACTIVITY)
set clock_ports {clk_core clk_reg}

# DESIGN AT THE TYPICAL CORNER
# The sign-off reads power with its own copies of the SRAM models, whose
# clock to read data arcs are combinational. They are taken here when given,
# because with the kit's models the registers behind the SRAM read data came
# out up to 16% apart from the sign-off's figures.
set_thread_count 2
set libs $typ_libs
if {[info exists ::env(POWER_MACRO_LIBS)] && $::env(POWER_MACRO_LIBS) ne ""} {
  set libs [concat [lindex $typ_libs 0] $::env(POWER_MACRO_LIBS)]
}
foreach lib $libs {
  read_liberty $lib
}
if {[string match *.odb $layout_file]} {
  read_db $layout_file
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $layout_file
}
read_spef $spef_file
set_cmd_units -time ns -capacitance pF -resistance kOhm

# No clock is defined, as in the sign-off reading of power: every slew in
# the clock trees is then the propagated one.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PIN ACTIVITY
# Densities are in transitions per second and are given here per ns.
set stream [open $activity_file]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name density duty
  set activity($name) [list $density $duty]
}
close $stream

set annotated 0
set missing {}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin net] eq "NULL" || [$pin is_pwr_gnd]} {
      continue
    }
    set name [get_full_name $pin]
    if {![info exists activity($name)]} {
      lappend missing $name
      continue
    }
    lassign $activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
}
if {[llength $missing] > 0} {
  error "power table: [llength $missing] connected pins have no activity, first [lindex $missing 0]"
}
puts "power table: $annotated pins annotated"

# CELL KINDS
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] $inst
}

proc cell_kind {inst} {
  if {[get_property $inst liberty_cell] eq "NULL"} {
    return physical
  }
  if {[get_property $inst is_memory]} {
    return memory
  }
  if {[dict exists $::registers [get_full_name $inst]]} {
    return register
  }
  if {[get_property $inst is_clock_gate]} {
    return clock_gate
  }
  if {[get_property $inst is_buffer]} {
    return buffer
  }
  if {[get_property $inst is_inverter]} {
    return inverter
  }
  return logic
}

# POWER WITH THE RUN'S ACTIVITY
set scene [sta::cmd_scene]
set stream [open $work_dir/cells.tsv w]
puts $stream "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w"
foreach inst [get_cells *] {
  set power {0.0 0.0 0.0}
  if {[get_property $inst liberty_cell] ne "NULL"} {
    set power [lrange [sta::instance_power $inst $scene] 0 2]
  }
  puts $stream [join [list [get_full_name $inst] [get_property $inst ref_name] [cell_kind $inst] {*}$power] \t]
}
close $stream

# CLOCK TREES
# Each clock port is followed through every cell that is not a register,
# which is how the timer propagates a clock. A cell reached twice would
# take two parents, and the table's sharing of tree power assumes one.
set stream [open $work_dir/clock_tree.tsv w]
puts $stream "role\tinstance\tpin\tclock_pin\tparent\tclock"
set parent_of [dict create]
foreach port $clock_ports {
  set root [get_nets -quiet $port]
  if {[llength $root] != 1} {
    error "power table: no net of the same name on the clock port $port"
  }
  set pending [list [list $root $port]]
  while {[llength $pending] > 0} {
    set next {}
    foreach item $pending {
      lassign $item net parent
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [$load instance]
        set name [get_full_name $inst]
        set pin [get_property $load lib_pin_name]
        set kind [cell_kind $inst]
        if {$kind eq "register" || $kind eq "memory"} {
          puts $stream [join [list sink $name $pin [get_property [$load liberty_port] is_clock] $parent $port] \t]
          continue
        }
        if {[dict exists $parent_of $name]} {
          error "power table: clock cell $name is reached from $parent and from [dict get $parent_of $name]"
        }
        dict set parent_of $name $parent
        puts $stream [join [list cell $name $pin [get_property [$load liberty_port] is_clock] $parent $port] \t]
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
          if {[$output net] ne "NULL"} {
            lappend next [list [$output net] $name]
          }
        }
      }
    }
    set pending $next
  }
}
close $stream
puts "power table: [dict size $parent_of] clock tree cells"

# RESET TREES
# Buffers and inverters whose loads are all asynchronous reset or set pins
# of registers, directly or through other such cells.
proc reset_pin {pin} {
  return [expr {[get_property $pin lib_pin_name] in {RESET_B SET_B} \
    && [dict exists $::registers [get_full_name [$pin instance]]]}]
}

set candidates [dict create]
set pending {}
foreach inst [dict values $registers] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
    if {[reset_pin $pin] && [$pin net] ne "NULL"} {
      lappend pending [$pin net]
    }
  }
}
while {[llength $pending] > 0} {
  set next {}
  foreach net [lsort -unique $pending] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [$driver instance]
      set name [get_full_name $inst]
      if {[dict exists $candidates $name] || [cell_kind $inst] ni {buffer inverter}} {
        continue
      }
      dict set candidates $name $inst
      foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        if {[$input net] ne "NULL"} {
          lappend next [$input net]
        }
      }
    }
  }
  set pending $next
}

set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $candidates {
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      foreach load [get_pins -quiet -of_objects [$output net] -filter "direction == input"] {
        if {![reset_pin $load] && ![dict exists $candidates [get_full_name [$load instance]]]} {
          dict unset candidates $name
          set changed 1
          break
        }
      }
      if {![dict exists $candidates $name]} {
        break
      }
    }
  }
}
set stream [open $work_dir/reset_tree.tsv w]
puts $stream "instance"
foreach name [dict keys $candidates] {
  puts $stream $name
}
close $stream
puts "power table: [dict size $candidates] reset tree cells"

# POWER OF THE CLOCK PINS
# Every register pin but the clock keeps its duty and loses its toggles, so
# the internal power left is that of the clock edges alone.
set stream [open $work_dir/clock_pins.tsv w]
puts $stream "instance\tinternal_w\tswitching_w\tleakage_w"
dict for {name inst} $registers {
  if {[cell_kind $inst] ne "register"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin net] eq "NULL" || [$pin is_pwr_gnd] || [get_property $pin is_register_clock]} {
      continue
    }
    set duty [lindex $activity([get_full_name $pin]) 1]
    set_power_activity -pins $pin -density 0.0 -duty $duty
  }
}
dict for {name inst} $registers {
  if {[cell_kind $inst] eq "register"} {
    puts $stream [join [list $name {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
  }
}
close $stream
puts "power table: done"
