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

proc check_constraints {} {
  tee -variable messages {check_setup -verbose}
  if {[string trim $messages] ne ""} {
    error "constraints: check_setup found gaps:\n$messages"
  }
}
