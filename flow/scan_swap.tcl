set stage_input $::env(FLOW_BUILD)/2_1_floorplan.odb
source flow/open.tcl

# SCAN FLOPS
# Each flop becomes its scan twin under the same name and nets. SCE goes to
# scan_en now, and SCD is tied low until the chains are stitched by place.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set scan_tie [$block findNet scan_tie_low]
if {$scan_tie eq "NULL"} {
  set scan_tie [odb::dbNet_create $block scan_tie_low]
}
set twins [dict create]
foreach {flop twin} $scan_flop_map {
  dict set twins $flop [$db findMaster $twin]
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $twins $master_name] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect $scan_tie
  incr swapped
}
set tie_cell [$db findMaster sg13g2_tielo]
set tie [odb::dbInst_create $block $tie_cell scan_tie_low_cell]
[$tie findITerm L_LO] connect $scan_tie
puts "scan: $swapped flops replaced by their scan twins"

set remaining {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    lappend remaining [$inst getName]
  }
}
if {[llength $remaining]} {
  error "scan: [llength $remaining] flops have no scan twin, such as [lindex $remaining 0]"
}

# UTILIZATION AT THE FLOORPLAN
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout_left [expr {[$die xMax] / double($dbu) - $keepout_size}]
set keepout_bottom [expr {[$die yMax] / double($dbu) - $keepout_size}]
set overlap [expr {max(0.0, [$core xMax] / double($dbu) - $keepout_left) * max(0.0, [$core yMax] / double($dbu) - $keepout_bottom)}]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $overlap}]
set utilization [expr {$area / $core_area}]
puts [format "scan: utilization %.4f of the core less the keep-out" $utilization]
if {$utilization < $target_utilization || $utilization > $max_utilization} {
  error [format "scan: utilization %.4f outside %.2f to %.2f" $utilization $target_utilization $max_utilization]
}

write_db $flow_dir/2_2_scan.odb
write_def $flow_dir/2_2_scan.def
