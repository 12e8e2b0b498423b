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

# STAGE_SLACK_SPEF=estimate reads a placed design with wire estimates at
# maximum RC and ideal clocks, as changes are judged at placement.
set estimate [expr {$spef_file eq "estimate"}]
set inputs [list $def_file $sdc_file $tech_lef $cell_lef {*}$macro_lefs {*}$slow_libs]
if {!$estimate} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# STAGE GROUPS
# Each row is a unit and one stage of its pipeline, given by the register
# names of the RTL. A pattern is matched against the instance path with bit
# and generate indices and the synthesis suffix taken off, prefixed by the
# unit; the output ports are matched by name alone.
set stage_groups {
  u_regport {front end} {req_in req_level wait_low settle reg_ack reg_rdata hold_we hold_addr hold_wdata}
  u_regport synchronizers {u_ack_sync.* u_req_sync.*}
  u_regport {core side} {req_prev accept_a accept_b accept_c access_we access_addr access_wdata ack_level rdata_hold}
  u_cfg copies {g_copy.*.q}
  u_cfg {clock gates} {g_copy.*.u_gate.*}
  u_cfg {table and flags} {table_ptr table_armed table_lo refused_flag}

  u_accum input {in_word}
  u_accum control {in_count pix_ready clearing clear_count tile_active complete wave_ready wave_index frame_active word_column word_row frames_in_wave current_dx current_dy pending_dx pending_dy shift_pending frames_taken dm_bank_1 dm_bank_2}
  u_accum read {read_valid g_bank.read_*}
  u_accum wait {wait_valid g_bank.wait_*}
  u_accum sum {sum_valid g_bank.sum_*}
  u_accum write {write_valid g_bank.write_*}
  u_accum written {g_bank.written_1 g_bank.written_2}
  u_accum {clock gate} {u_clock_gate.*}
  u_acc_bank* macro {u_macro}
  u_acc_bank* rd_data {rd_data}

  u_demod control {wave demod_busy issuing pixel phase tag dm_clr_en dm_clr_bank dm_clr_addr write_pending write_pixel wave_taken tile_done st_bank_1 st_bank_2}
  u_demod operands {sample coefficient}
  u_demod products {g_mac.partial_lo g_mac.partial_hi}
  u_demod sum {g_mac.sum}
  u_demod rounding {g_mac.quotient g_mac.negative g_mac.in_range g_mac.round_up}
  u_demod results {result_first result_second}
  u_demod {clock gate} {u_clock_gate.*}
  u_stokes_bank* macro {u_macro}
  u_stokes_bank* dout {dout}

  u_synth fetch {pc fetch_on uop_valid wave st00_uop imm_a imm_b}
  u_synth pert_value {g_lane.u_lane.pert_value}
  u_synth st01 {st01_c g_lane.u_lane.st01_*}
  u_synth st02 {g_lane.u_lane.st02_*}
  u_synth st03 {g_lane.u_lane.g_reg.*.value g_lane.u_lane.k_source g_lane.u_lane.shift_ed g_lane.u_lane.shift_ld}
  u_synth {table port} {fe_active fe_count tbl_men tbl_wen tbl_ren tbl_addr tbl_din}
  u_synth fe01 {fe01_*}
  u_synth fe02 {fe02_*}
  u_synth fe03 {fe03_*}
  u_synth fe04 {fe04_*}
  u_synth fe05 {fe05_*}
  u_synth observed {st_rd_en st_rd_wave st_rd_pix obs_d obs_out}
  u_synth rows {emit_index avail out_wave busy row_valid row_stokes row_last row_res row_jac}
  u_synth {clock gates} {u_clock_gate.* g_lane.u_lane.g_reg.*.u_row_gate.*}
  u_vf_table macro {u_macro}
  u_vf_table dout {dout}

  u_nmb control {count row_ready pre_rows front_busy front_slot front_src front_bank lanes_busy lane_cycle lane_bank first_pending done_pipe row_end_pipe fresh pass_done front_valid lane_valid_a lane_valid_b}
  u_nmb buffer {g_position.position}
  u_nmb {front s1} {front_a front_b slot_a bank_a}
  u_nmb {front s2} {front_lo front_hi slot_b bank_b}
  u_nmb weighted {weighted weighted_res chi_low chi_round}
  u_nmb chi {chi}
  u_nmb {lane operands} {g_lane.mac_a g_lane.mac_b}
  u_nmb {lane products} {g_lane.mac_lo g_lane.mac_hi}
  u_nmb {lane sums} {g_lane.chain}
  u_nmb {clock gates} {u_clock_gate.* g_lane.u_chain_gate.* g_position.u_position_gate.*}

  u_solver {fma operands} {g_unit.u_fma.*_q}
  u_solver {fma s1} {g_unit.u_fma.*_s1}
  u_solver {fma s2} {g_unit.u_fma.*_s2}
  u_solver {fma s3} {g_unit.u_fma.*_s3}
  u_solver {fma tags} {pipe_valid pipe_dst pipe_addr}
  u_solver {rcp control} {u_recip.round_count u_recip.running u_recip.done}
  u_solver {rcp divide} {u_recip.sign_q u_recip.exp_q u_recip.zero_q u_recip.divisor u_recip.partial u_recip.quotient}
  u_solver {rcp result} {u_recip.result}
  u_solver {convert s1} {g_convert.u_from_int.*_s1}
  u_solver {step s1} {cnv_valid_s1 cnv_index_s1 step_fp_s1}
  u_solver {step s2} {cnv_valid_s2 cnv_index_s2 step_s2}
  u_solver storage {work row_buf accepted}
  u_solver parameters {p_cur p_acc chi_acc lam lam_ten}
  u_solver {solve control} {solve_active c_state b_state rcp_count cnv_count r_valid r_tag singular solve_done solve_singular busy}
  u_solver {update control} {upd_active upd_count accept_q first_q have_acc sum_shift convert_valid convert_count upd_done upd_accepted upd_converged}
  u_solver convergence {chi_old thresh_shift product}
  u_solver {clock gates} {u_gate.* u_store_gate.*}

  u_seq sequencer {*}
  u_result register {res_valid res_params res_info}
  u_result {clock gate} {u_gate.*}

  u_rst_core_sync synchronizer {*}
  u_rst_reg_sync synchronizer {*}

  port pixel {pix_ready}
  port result {res_*}
  port register {reg_*}
  port scan {scan_out}
}

# UNCONSTRAINED GROUPS
# Patterns match the instance path as above followed by the pin name. Every
# unconstrained endpoint must fall in one of these groups, and every group
# must give its reason.
set unconstrained_groups {
  {accumulator banks, port B read data} {u_acc_bank*.u_macro/B_DOUT}
  {Port B of each accumulator bank only writes, so its read data pins are left open and no check ends there. The accumulator reads on port A.}
  {antenna diodes} {ANTENNA_*/A}
  {The diodes that the router adds against the antenna rule have one input pin and no timing check of their own.}
}

foreach {group patterns reason} $unconstrained_groups {
  if {[string trim $reason] eq ""} {
    fail "unconstrained group $group has no reason"
  }
}

# Bit and generate indices and the synthesis suffix ($_DFF_P_ and the like)
# are taken off, so that one pattern covers a whole register.
proc register_path {name} {
  regsub {\$_[A-Za-z0-9_]*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

proc matching_groups {path is_port groups} {
  set found {}
  foreach {unit stage patterns} $groups {
    foreach pattern $patterns {
      if {$unit eq "port"} {
        set hit [expr {$is_port && [string match $pattern $path]}]
      } else {
        set hit [expr {!$is_port && [string match $unit.$pattern $path]}]
      }
      if {$hit} {
        lappend found [list $unit $stage]
        break
      }
    }
  }
  return $found
}

# DESIGN AT THE SLOW CORNER
set_thread_count 4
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

# Functional mode: the clock tree is built (ideal clocks on a placed design),
# and scan_en and scan_mode are held at 0, as in the sign-off func mode.
set ::clock_tree_built [expr {!$estimate}]
tee -variable sdc_messages [list read_sdc $sdc_file]
if {[regexp -nocase {warning|error} $sdc_messages]} {
  fail "constraints gave warnings:\n$sdc_messages"
}

if {$estimate} {
  source flow/wire_rc.tcl
  scale_wire_rc [list slow [dict get $rc_corner_scales slow]] 0
  estimate_parasitics -placement
} else {
  tee -variable spef_messages [list read_spef $spef_file]
  if {[regexp -nocase {error} $spef_messages]} {
    fail "parasitics: $spef_messages"
  }
  # Outputs of the macros that the design leaves open (port B read data of the
  # accumulator banks) and the open outputs of the spare cells drive no load,
  # so the extraction leaves them out and they count as unannotated. Every
  # other driver must be annotated.
  set open_outputs 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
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
    fail "parasitics do not cover every net ($open_outputs open macro and spare outputs):\n$annotation"
  }
}

# ENDPOINTS BY GROUP
# Timing is updated before the endpoints are listed. Until then the list
# also holds the pins that case analysis or tie cells hold constant.
tee -variable worst_line [list report_worst_slack -max -digits 3]
if {![regexp {worst slack max (\S+)} $worst_line -> reported_worst] || ![string is double -strict $reported_worst]} {
  fail "no worst slack: $worst_line"
}

set endpoint_count 0
foreach pin [sta::endpoints] {
  incr endpoint_count
  set name [string map {\\ {}} [get_full_name $pin]]
  set slash [string last / $name]
  set is_port [expr {$slash < 0}]
  if {$is_port} {
    set path [register_path $name]
    set pin_name {}
  } else {
    set path [register_path [string range $name 0 [expr {$slash - 1}]]]
    set pin_name [register_path [string range $name [expr {$slash + 1}] end]]
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack != $slack} {
    fail "endpoint $name has no slack value ($slack)"
  }

  # Unconstrained endpoints
  if {abs($slack) > 1e20} {
    set key $path/$pin_name
    if {![info exists loose_group($key)]} {
      set found {}
      foreach {group patterns reason} $unconstrained_groups {
        foreach pattern $patterns {
          if {[string match $pattern $key]} {
            lappend found $group
            break
          }
        }
      }
      if {[llength $found] != 1} {
        fail "unconstrained endpoint $name fits [llength $found] unconstrained groups ($found)"
      }
      set loose_group($key) [lindex $found 0]
    }
    set group $loose_group($key)
    incr loose_count($group)
    if {![info exists loose_example($group)]} {
      set loose_example($group) $name
    }
    continue
  }

  # Constrained endpoints
  set key $is_port,$path
  if {![info exists stage_of($key)]} {
    set found [matching_groups $path $is_port $stage_groups]
    if {[llength $found] == 0} {
      fail "endpoint $name fits no group"
    }
    if {[llength $found] > 1} {
      fail "endpoint $name fits [llength $found] groups: [join $found {, }]"
    }
    set stage_of($key) [lindex $found 0]
  }
  set group $stage_of($key)
  if {![info exists worst($group)] || $slack < $worst($group)} {
    set worst($group) $slack
    set worst_pin($group) $name
  }
  incr count($group)
  if {$slack < 0.0} {
    incr failing($group)
  }
}
if {$endpoint_count == 0} {
  fail "the design has no endpoints"
}

# Every group must still match, so that a renamed register cannot leave a
# stale row or reason behind.
foreach {unit stage patterns} $stage_groups {
  if {![info exists count([list $unit $stage])]} {
    fail "group $unit $stage matches no endpoint"
  }
}
foreach {group patterns reason} $unconstrained_groups {
  if {![info exists loose_count($group)]} {
    fail "unconstrained group $group matches no endpoint"
  }
}

# TABLES
proc csv_text {text} {
  return "\"[string map {\" \"\"} $text]\""
}

file mkdir $report_dir
set lines {}
lappend lines "Worst setup slack at slow_1p08V_125C, func mode, from [file tail $def_file] and [file tail $spef_file]"
lappend lines ""
lappend lines [format "%-16s %-16s %9s %9s %8s  %s" unit stage endpoints slack_ns failing worst_endpoint]
set csv [open $report_dir/stage_slack.csv w]
puts $csv "unit,stage,endpoints,worst_slack_ns,failing,worst_endpoint"
set overall 1e30
set constrained 0
foreach {unit stage patterns} $stage_groups {
  set group [list $unit $stage]
  set failures [expr {[info exists failing($group)] ? $failing($group) : 0}]
  lappend lines [format "%-16s %-16s %9d %9.3f %8d  %s" $unit $stage $count($group) $worst($group) $failures $worst_pin($group)]
  puts $csv [format "%s,%s,%d,%.3f,%d,%s" $unit $stage $count($group) $worst($group) $failures [csv_text $worst_pin($group)]]
  set overall [expr {min($overall, $worst($group))}]
  incr constrained $count($group)
}
close $csv

set unconstrained 0
lappend lines ""
lappend lines [format "%-40s %9s  %s" unconstrained_group endpoints example]
set csv [open $report_dir/stage_slack_unconstrained.csv w]
puts $csv "group,endpoints,example,reason"
foreach {group patterns reason} $unconstrained_groups {
  lappend lines [format "%-40s %9d  %s" $group $loose_count($group) $loose_example($group)]
  lappend lines "    $reason"
  puts $csv [format "%s,%d,%s,%s" [csv_text $group] $loose_count($group) [csv_text $loose_example($group)] [csv_text $reason]]
  incr unconstrained $loose_count($group)
}
close $csv
lappend lines ""
lappend lines "Endpoints: $constrained in [expr {[llength $stage_groups] / 3}] stage groups, $unconstrained unconstrained and left out"

set table [open $report_dir/stage_slack.txt w]
puts $table [join $lines \n]
close $table
puts [join $lines \n]
if {abs($overall - $reported_worst) > 0.001} {
  fail [format "worst slack of the groups %.3f ns differs from the reported %s ns" $overall $reported_worst]
}
if {$overall < 0.0} {
  fail [format "worst slack %.3f ns" $overall]
}
puts [format "STAGE SLACK PASS: worst slack %.3f ns over %d groups" $overall [expr {[llength $stage_groups] / 3}]]
