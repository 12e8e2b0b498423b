# The three sign-off corners of the hand-off views and the clock report: the
# Liberty of the cells and macros at each, and the extraction that each reads
# (the nominal SPEF at the typical corner, its capacitance scaled by
# rc_corner_scales at the other two). Sourced after settings.tcl.
set view_corners {slow typ fast}
set corner_full_names {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m40C
}
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]

proc corner_libs {corner} {
  switch -exact -- $corner {
    slow { return $::slow_libs }
    typ { return $::typ_libs }
    fast { return $::fast_libs }
  }
  error "corners: unknown corner '$corner', not one of $::view_corners"
}

proc corner_spef {corner} {
  corner_libs $corner
  if {$corner eq "typ"} {
    return $::flow_dir/6_final.spef
  }
  return $::flow_dir/6_final_$corner.spef
}

proc corner_full_name {corner} {
  corner_libs $corner
  return [dict get $::corner_full_names $corner]
}
