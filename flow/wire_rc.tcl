# Wire values of the platform with the capacitance of each corner scaled as
# sign-off reads it. With per_corner 0 a single corner is set without -corner.
proc scale_wire_rc {corner_scales {per_corner 1}} {
  set rc_file [open $::platform_dir/setRC.tcl]
  set lines [split [read $rc_file] "\n"]
  close $rc_file
  set count 0
  foreach {corner scale} $corner_scales {
    set corner_args [expr {$per_corner ? [list -corner $corner] : {}}]
    foreach line $lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer res cap]} {
        set_layer_rc {*}$corner_args -layer $layer -resistance $res -capacitance [expr {$cap * $scale}]
        incr count
      } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind res cap]} {
        set_wire_rc {*}$corner_args -$kind -resistance $res -capacitance [expr {$cap * $scale}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "parasitics: no wire values found in $::platform_dir/setRC.tcl"
  }
}
