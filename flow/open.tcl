# Shared opening of every layout stage: libraries at both corners, the
# stage's input, the constraints and the wire values.
source flow/settings.tcl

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

if {[string match *.odb $stage_input]} {
  read_db $stage_input
} elseif {[string match *.def $stage_input]} {
  read_verilog $flow_dir/1_synth.v
  link_design rainier_mei
  read_def -incremental $stage_input
} else {
  read_verilog $stage_input
  link_design rainier_mei
}

# A constraint that matches nothing must stop the flow, so every warning
# while the constraints are read is an error.
set ::flow_scan_free 1
tee -variable sdc_messages [list read_sdc $sdc_file]
if {[regexp -nocase {warning|error} $sdc_messages]} {
  error "constraints: $sdc_file gave warnings:\n$sdc_messages"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# SPARE CELLS
# The spare groups and their tie nets are held as placed through every
# stage, out of repair, resizing, buffer removal and the trees.
set spare_cells [get_cells -quiet spare_*]
if {[llength $spare_cells]} {
  set_dont_touch $spare_cells
  set_dont_touch [get_nets spare_*]
}

# VIA RESISTANCE FOR EXTRACTION
# The platform's wire values also write their via resistance, a tenth of the
# kit's, into the database, and extraction takes it from there. The kit's
# values from the technology LEF are put back, as sign-off extracts with
# them. Estimates keep the platform's values.
set lef_file [open $tech_lef]
set lef_lines [split [read $lef_file] \n]
close $lef_file
set lef_layer ""
set via_layers {}
foreach line $lef_lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set lef_layer $name
    set cut_layer 0
  } elseif {$lef_layer eq ""} {
    continue
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut_layer 1
  } elseif {$cut_layer && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $lef_layer] setResistance $ohms
    lappend via_layers $lef_layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $lef_layer} {
    set lef_layer ""
  }
}
if {[llength $via_layers] == 0} {
  error "parasitics: no via resistance in $tech_lef"
}
puts "parasitics: via resistance of the kit, $via_layers"

# Padding of the crowded units in global placement, on or off.
proc pad_units {on} {
  foreach {unit left right} $::padded_units {
    set padded {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $unit.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend padded $inst
      }
    }
    if {[llength $padded] == 0} {
      error "padding: no cell of $unit"
    }
    set_placement_padding -instances $padded -left [expr {$on * $left}] -right [expr {$on * $right}]
  }
  foreach {unit master left right} $::padded_masters {
    set padded {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $unit.* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
        lappend padded $inst
      }
    }
    if {[llength $padded] == 0} {
      error "padding: no $master in $unit"
    }
    puts "padding: [llength $padded] $master cells of $unit"
    set_placement_padding -instances $padded -left [expr {$on * $left}] -right [expr {$on * $right}]
  }
}

# Each corner's wire values: the platform's nominal ones with the capacitance
# scaled as sign-off reads it.
source flow/wire_rc.tcl
scale_wire_rc $rc_corner_scales

# Extracted parasitics of each corner: the nominal SPEF with its capacitance
# unit scaled, written beside it and read for that corner.
proc read_corner_parasitics {spef} {
  set spef_file [open $spef]
  set text [read $spef_file]
  close $spef_file
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "parasitics: $spef has no capacitance unit of 1 PF"
  }
  foreach {corner scale} $::rc_corner_scales {
    set scaled [file rootname $spef]_$corner.spef
    set out [open $scaled w]
    puts -nonewline $out [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $out
    read_spef -corner $corner $scaled
  }
}

# The spare flops have their clock pins tied low and count as unclocked
# registers. Those pins are dropped from the report, and a gap is left only
# where another pin remains under its heading.
proc check_constraints {} {
  tee -variable messages {check_setup -verbose}
  set gaps {}
  set heading ""
  set pins {}
  foreach line [concat [split $messages \n] [list "end of report"]] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      if {![string match spare_* $pin]} {
        lappend pins $pin
      }
      continue
    }
    if {$heading ne "" && ([llength $pins] || ![regexp {unclocked register} $heading])} {
      lappend gaps $heading {*}[lmap pin $pins {string cat "  " $pin}]
    }
    set heading [string trim $line]
    set pins {}
    if {$line eq "end of report"} {
      break
    }
  }
  if {[llength $gaps]} {
    error "constraints: check_setup found gaps:\n[join $gaps \n]"
  }
}
