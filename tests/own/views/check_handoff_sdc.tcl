source flow/settings.tcl
set mode $::env(VIEW_MODE)
set handoff_sdc $::env(HANDOFF_SDC)
set reference_sdc $::env(REFERENCE_SDC)

set failures 0
proc result {ok text} {
  set text [string trimright $text]
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# A plain SDC sources nothing and calls nothing of the sign-off installation.
set source [open $handoff_sdc]
set text [read $source]
close $source
set outside [regexp -all -line -inline {^.*(?:\msource\M|at_mean_arrival|mean_clock_arrival|/opt/signoff|clock_arrival).*$} $text]
result [expr {[llength $outside] == 0}] "$mode: $handoff_sdc needs no sign-off script [join $outside { | }]"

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

# READ IN A FRESH SESSION
if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
  error "views: the sign-off clock arrival script is loaded before the hand-off SDC"
}
set read_failed [catch {tee -quiet -variable messages [list read_sdc $handoff_sdc]} read_error]
if {$read_failed} {
  set messages "$read_error"
}
result [expr {!$read_failed && ![regexp -nocase {warning|error} $messages]}] \
  "$mode: $handoff_sdc reads without a message [string trim $messages]"
if {$read_failed} {
  puts "VIEWS FAIL: $failures problems"
  exit 1
}
tee -quiet -variable gaps {check_setup -verbose}
result [expr {[string trim $gaps] eq ""}] "$mode: check_setup is clean [string trim $gaps]"

# PORT PATHS AGAINST THE REFERENCE PIN
# The plain figures must time every port path as the reference register
# does: setup at the slow corner and hold at the fast one. The other two
# checks differ by the spread of that register's arrival between corners.
proc port_slacks {scene side} {
  set slacks {}
  foreach {kind option ports} [list from -from [all_inputs -no_clocks] to -to [all_outputs]] {
    with_output_to_variable text [list report_checks $option $ports -path_delay $side -scenes $scene \
      -group_path_count 100000 -format end -digits 4]
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> endpoint required arrival slack]} {
        set key "$kind $endpoint"
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      }
    }
  }
  return $slacks
}

set checks {{slow max} {fast min} {fast max} {slow min}}
foreach check $checks {
  set plain($check) [port_slacks {*}$check]
}

# Clocks are created afresh, and every port delay is replaced by one with
# the reference pin. No delay with a reference pin is removed after.
tee -quiet -variable reference_messages [list read_sdc $reference_sdc]
result [expr {![regexp -nocase {warning|error} $reference_messages]}] \
  "$mode: $reference_sdc reads without a message [string trim $reference_messages]"
foreach check $checks {
  set pinned($check) [port_slacks {*}$check]
}

foreach check $checks {
  set worst 0.0
  set missing 0
  dict for {endpoint slack} $pinned($check) {
    if {![dict exists $plain($check) $endpoint]} {
      incr missing
      continue
    }
    set worst [expr {max($worst, abs([dict get $plain($check) $endpoint] - $slack))}]
  }
  set count [dict size $pinned($check)]
  set summary [format "%s: %d port paths, %s %s, largest difference %.4f ns, %d missing" \
    $mode $count [lindex $check 1] [lindex $check 0] $worst $missing]
  if {$check in {{slow max} {fast min}}} {
    result [expr {$count > 0 && $missing == 0 && $count == [dict size $plain($check)] && $worst <= 0.002}] $summary
  } else {
    puts "INFO $summary"
  }
}

if {$failures} {
  puts "VIEWS FAIL: $failures problems"
  exit 1
}
puts "VIEWS PASS: $mode hand-off SDC"
