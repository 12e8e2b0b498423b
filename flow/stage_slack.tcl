# Worst setup slack per synthesizer pipeline stage and per unit, at the slow
# corner, in functional mode, on the routed and extracted design.
foreach {name value} [list \
    PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2 \
    SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
    FLOW_BUILD build/flow] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/settings.tcl

set def_file $flow_dir/6_final.def
set spef_file $flow_dir/6_final_slow.spef
if {[info exists ::env(STAGE_SLACK_DEF)]} {
  set def_file $::env(STAGE_SLACK_DEF)
}
if {[info exists ::env(STAGE_SLACK_SPEF)]} {
  set spef_file $::env(STAGE_SLACK_SPEF)
}
set report_dir $flow_dir/reports

proc fail {message} {
  puts "STAGE SLACK FAIL: $message"
  exit 1
}

foreach file [list $def_file $spef_file $sdc_file $tech_lef $cell_lef {*}$macro_lefs {*}$slow_libs] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# DESIGN AT THE SLOW CORNER
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
if {[catch {read_def $def_file} message]} {
  fail "reading $def_file: $message"
}

# Functional mode: the clock tree is built and scan_en and scan_mode are held
# at 0, as in the sign-off func mode.
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $sdc_file]
if {[regexp -nocase {warning|error} $sdc_messages]} {
  fail "constraints gave warnings:\n$sdc_messages"
}

tee -variable spef_messages [list read_spef $spef_file]
if {[regexp -nocase {error} $spef_messages]} {
  fail "parasitics: $spef_messages"
}
# Outputs of the macros that the design leaves open (port B read data of the
# accumulator banks) drive no load, so the extraction leaves them out and
# they count as unannotated. Every other driver must be annotated.
set open_outputs 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set loads 0
    if {$net ne "NULL"} {
      set loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      incr open_outputs
    }
  }
}
tee -variable annotation [list report_parasitic_annotation]
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation summary:\n$annotation"
}
if {$unannotated != $open_outputs || ![regexp {Found 0 partially} $annotation]} {
  fail "parasitics do not cover every net ($open_outputs open macro outputs):\n$annotation"
}

# ENDPOINTS BY GROUP
# Synthesizer registers carry their stage as stNN_ (or feNN_ in the table
# fetch), anywhere in the hierarchy below u_synth. Every other endpoint goes
# to its top-level unit or, for an output, to its port group.
set unconstrained 0
foreach pin [sta::endpoints] {
  set name [string map {\\ {}} [get_full_name $pin]]
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    incr unconstrained
    continue
  }

  if {[regexp {^u_synth\..*\m(st|fe)([0-9][0-9])_} $name -> prefix stage]} {
    set group "u_synth $prefix$stage"
  } elseif {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    set group $unit
  } elseif {[regexp {^([a-z]+_)} $name -> prefix]} {
    set group "port $prefix"
  } else {
    fail "endpoint $name fits no group"
  }

  if {![info exists worst($group)] || $slack < $worst($group)} {
    set worst($group) $slack
    set worst_pin($group) $name
  }
  incr count($group)
  if {$slack < 0.0} {
    incr failing($group)
  }
}

set stage_groups [lsort [array names worst {u_synth st*}]]
if {[llength $stage_groups] == 0} {
  fail "no synthesizer endpoint has a stage in its name"
}
set other_groups [lsort [lsearch -all -inline -not -glob [array names worst] {u_synth [sf][te]*}]]

# TABLE AND CSV
file mkdir $report_dir
set lines {}
set csv [open $report_dir/stage_slack.csv w]
lappend lines "Worst setup slack at slow_1p08V_125C, func mode, from [file tail $def_file] and [file tail $spef_file]"
lappend lines ""
lappend lines [format "%-16s %9s %10s %8s  %s" group endpoints slack_ns failing worst_endpoint]
puts $csv "group,endpoints,worst_slack_ns,failing,worst_endpoint"
set overall 1e30
foreach group [concat $stage_groups [lsort [array names worst {u_synth fe*}]] $other_groups] {
  set failures [expr {[info exists failing($group)] ? $failing($group) : 0}]
  lappend lines [format "%-16s %9d %10.3f %8d  %s" $group $count($group) $worst($group) $failures $worst_pin($group)]
  puts $csv [format "%s,%d,%.3f,%d,%s" $group $count($group) $worst($group) $failures $worst_pin($group)]
  set overall [expr {min($overall, $worst($group))}]
}
lappend lines ""
lappend lines "Unconstrained endpoints left out: $unconstrained"
close $csv
set table [open $report_dir/stage_slack.txt w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
if {$overall < 0.0} {
  fail [format "worst slack %.3f ns" $overall]
}
puts [format "STAGE SLACK PASS: worst slack %.3f ns over %d groups" $overall [array size worst]]
