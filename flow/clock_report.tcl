# Insertion delay and skew of the clock trees at the port registers, the SRAM
# clock pins and all registers, with the utilization, at one sign-off corner
# (CLOCK_REPORT_CORNER: slow, typ or fast; slow by default) in functional
# mode, from the routed and extracted design. One corner is loaded per
# session.
foreach {name value} [list \
    PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2 \
    SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
    FLOW_BUILD build/flow] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/settings.tcl
source flow/corners.tcl

set corner slow
if {[info exists ::env(CLOCK_REPORT_CORNER)]} {
  set corner $::env(CLOCK_REPORT_CORNER)
}
set corner_libs [corner_libs $corner]
set def_file $flow_dir/6_final.def
set spef_file [corner_spef $corner]
if {[info exists ::env(CLOCK_REPORT_DEF)]} {
  set def_file $::env(CLOCK_REPORT_DEF)
}
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  set spef_file $::env(CLOCK_REPORT_SPEF)
}
set report_dir $flow_dir/reports

proc fail {message} {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

foreach file [list $def_file $spef_file $sdc_file $tech_lef $cell_lef {*}$macro_lefs {*}$corner_libs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# DESIGN AT THE CORNER
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
if {[catch {read_def $def_file} message]} {
  fail "reading $def_file: $message"
}
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $sdc_file]
if {[regexp -nocase {warning|error} $sdc_messages]} {
  fail "constraints gave warnings:\n$sdc_messages"
}
tee -variable spef_messages [list read_spef $spef_file]
if {[regexp -nocase {error} $spef_messages]} {
  fail "parasitics: $spef_messages"
}

# Late arrival of the clock at one clock pin, and the clock that reaches it
proc clock_pin {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    fail "no single clock pin $pin_name"
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "$pin_name is reached by [llength $clocks] clocks"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "$pin_name has no clock arrival ($arrival)"
  }
  return [list [get_name $clocks] $arrival]
}

proc add_sample {group pin_name} {
  lassign [clock_pin $pin_name] clock arrival
  set key "$clock $group"
  lappend ::samples($key) $arrival
  if {![info exists ::latest($key)] || $arrival > [lindex $::latest($key) 0]} {
    set ::latest($key) [list $arrival $pin_name]
  }
  if {![info exists ::earliest($key)] || $arrival < [lindex $::earliest($key) 0]} {
    set ::earliest($key) [list $arrival $pin_name]
  }
}

# ALL REGISTERS AND SRAMS
# The spare flops have their clock pins tied low and take no clock.
set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name]} {
    continue
  }
  if {[$master isBlock]} {
    foreach mterm [$master getMTerms] {
      if {[string match ?_CLK [$mterm getName]] && [$inst findITerm [$mterm getName]] ne "NULL" \
            && [[$inst findITerm [$mterm getName]] getNet] ne "NULL"} {
        add_sample "SRAM clock pins" $name/[$mterm getName]
      }
    }
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    add_sample "all registers" $name/CLK
    incr registers
  }
}
if {$registers == 0} {
  fail "no register found in $def_file"
}

# PORT REGISTERS
# The registers at the end of every path from a data input and at the start
# of every path to a data output.
set data_inputs [get_ports {pix_valid pix_data* pix_state* pix_wave* pix_sof res_ready reg_req reg_we reg_addr* reg_wdata*}]
set data_outputs [get_ports {pix_ready res_valid res_params* res_info* reg_ack reg_rdata*}]
proc add_register {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(.*)/(D|SCD|CLK|Q)$} $name -> inst]} {
    dict set ::port_registers $inst 1
  }
}
set port_registers [dict create]
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  add_register [get_property $path endpoint]
}
set input_registers [dict size $port_registers]
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  add_register [get_property $path startpoint]
}
if {$input_registers == 0 || [dict size $port_registers] == $input_registers} {
  fail "port registers not found: $input_registers at inputs, [expr {[dict size $port_registers] - $input_registers}] more at outputs"
}
foreach name [dict keys $port_registers] {
  add_sample "port registers" $name/CLK
}

# UTILIZATION
tee -variable area_report {report_design_area}
if {![regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area_report -> design_area utilization]} {
  fail "no design area in: $area_report"
}

# REPORT
set lines {}
lappend lines "Clock arrival at [corner_full_name $corner], func mode, from [file tail $def_file] and [file tail $spef_file]"
lappend lines ""
lappend lines [format "%-9s %-16s %6s %9s %9s %9s %9s  %s" clock group pins min_ns mean_ns max_ns skew_ns "latest pin"]
set csv [open $report_dir/clock_report_$corner.csv w]
puts $csv "clock,group,pins,min_ns,mean_ns,max_ns,skew_ns,latest_pin,earliest_pin"
foreach key [lsort [array names samples]] {
  lassign $key clock
  set group [lrange $key 1 end]
  set values $samples($key)
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set low [lindex $earliest($key) 0]
  set high [lindex $latest($key) 0]
  lappend lines [format "%-9s %-16s %6d %9.3f %9.3f %9.3f %9.3f  %s" $clock $group [llength $values] $low $mean $high \
                   [expr {$high - $low}] [lindex $latest($key) 1]]
  puts $csv [format "%s,%s,%d,%.3f,%.3f,%.3f,%.3f,%s,%s" $clock $group [llength $values] $low $mean $high \
               [expr {$high - $low}] [lindex $latest($key) 1] [lindex $earliest($key) 1]]
}
close $csv
lappend lines ""
lappend lines [format "Design area %.0f um2, utilization %.1f%%" $design_area $utilization]
set table [open $report_dir/clock_report_$corner.txt w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
foreach required [list "clk_core port registers" "clk_core SRAM clock pins" "clk_reg port registers"] {
  if {![info exists samples($required)]} {
    fail "no pin in group $required"
  }
}
puts "CLOCK REPORT DONE"
