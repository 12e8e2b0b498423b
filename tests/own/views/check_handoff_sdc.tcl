# One hand-off SDC against the sign-off constraints at one corner. The
# hand-off file is read in a fresh session with only that corner loaded and
# every port path is timed for setup and hold; the mode's own constraints,
# which take the clock edge from the sign-off clock arrival script as
# sign-off reads them, are then read on the same database and the same paths
# timed again. Every port path must be present in both readings, and their
# slacks must agree within TOLERANCE.
source flow/settings.tcl
source flow/corners.tcl
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set handoff_sdc $::env(HANDOFF_SDC)
set signoff_sdc constraints/$mode.sdc
set tolerance 0.001   ;# ns; the hand-off file writes delays to 0.1 ps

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
proc finish {} {
  if {$::failures} {
    puts "VIEWS FAIL: $::failures problems"
    exit 1
  }
}

# A plain SDC sources nothing and calls nothing of the sign-off installation.
set source [open $handoff_sdc]
set text [read $source]
close $source
set outside [regexp -all -line -inline {^.*(?:\msource\M|at_mean_arrival|mean_clock_arrival|/opt/signoff|clock_arrival).*$} $text]
result [expr {[llength $outside] == 0}] "$mode $corner: [file tail $handoff_sdc] needs no sign-off script [join $outside { | }]"

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_def $flow_dir/6_final.def
read_spef [corner_spef $corner]

# READ IN A FRESH SESSION
if {[llength [info commands at_mean_arrival]] || [llength [info commands mean_clock_arrival]]} {
  error "views: the sign-off clock arrival script is loaded before the hand-off SDC"
}
set read_failed [catch {tee -quiet -variable messages [list read_sdc $handoff_sdc]} read_error]
if {$read_failed} {
  set messages "$read_error"
}
result [expr {!$read_failed && ![regexp -nocase {warning|error} $messages]}] \
  "$mode $corner: [file tail $handoff_sdc] reads without a message [string trim $messages]"
if {$read_failed} {
  finish
}
# The spare flops' clock pins are tied low, so they may stand under the
# unclocked register heading. Any other heading or pin is a gap.
tee -quiet -variable report {check_setup -verbose}
set gaps {}
set heading ""
set spare_pins 0
foreach line [split $report \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {[regexp {unclocked register} $heading] && [regexp {^spare_g[0-9]+_flop_[0-9]+/CLK$} $pin]} {
      incr spare_pins
    } else {
      lappend gaps "$heading $pin"
    }
    continue
  }
  set heading [string trim $line]
  if {![regexp {unclocked register} $heading]} {
    lappend gaps $heading
  }
}
result [expr {[llength $gaps] == 0}] "$mode $corner: check_setup is clean but for $spare_pins spare flop clock pins [join $gaps {; }]"

# PORT PATH SLACKS
# {kind endpoint} -> worst slack, for paths from the data inputs and to the
# outputs, on the late (setup) or early (hold) side.
proc port_slacks {side} {
  set slacks {}
  foreach {kind option ports} [list from -from [all_inputs -no_clocks] to -to [all_outputs]] {
    with_output_to_variable text [list report_checks $option $ports -path_delay $side \
      -group_path_count 100000 -format end -digits 4]
    foreach line [split $text \n] {
      if {[regexp {^\s*(\S+)(?: \(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> endpoint required arrival slack]} {
        set key "$kind $endpoint"
        if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
          dict set slacks $key $slack
        }
      } elseif {[regexp {\((?:MET|VIOLATED)\)} $line]} {
        error "views: cannot read the path line '$line'"
      }
    }
  }
  return $slacks
}

foreach side {max min} {
  set handoff($side) [port_slacks $side]
}

# THE SIGN-OFF CONSTRAINTS ON THE SAME DATABASE
# Clocks are created afresh, and every port delay is replaced by one with the
# reference pin that the sign-off clock arrival script picks at this corner.
set ::clock_tree_built 1
tee -quiet -variable signoff_messages [list read_sdc $signoff_sdc]
result [expr {![regexp -nocase {warning|error} $signoff_messages]}] \
  "$mode $corner: $signoff_sdc reads without a message [string trim $signoff_messages]"
foreach side {max min} {
  set signoff($side) [port_slacks $side]
}

foreach side {max min} {
  set worst 0.0
  set worst_key ""
  set missing {}
  dict for {endpoint slack} $signoff($side) {
    if {![dict exists $handoff($side) $endpoint]} {
      lappend missing $endpoint
      continue
    }
    set gap [expr {abs([dict get $handoff($side) $endpoint] - $slack)}]
    if {$gap > $worst} {
      set worst $gap
      set worst_key $endpoint
    }
  }
  set extra 0
  foreach endpoint [dict keys $handoff($side)] {
    if {![dict exists $signoff($side) $endpoint]} {
      incr extra
    }
  }
  set count [dict size $signoff($side)]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  result [expr {$count > 0 && [llength $missing] == 0 && $extra == 0 && $worst <= $tolerance}] \
    [format "%s %s: %d port paths, %s against the sign-off constraints, largest difference %.4f ns%s, %d missing, %d extra" \
      $mode $corner $count $check $worst [expr {$worst_key eq "" ? "" : " at $worst_key"}] [llength $missing] $extra]
}

finish
puts "VIEWS PASS: $mode hand-off SDC at $corner"
