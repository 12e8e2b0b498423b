# PATHS
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set flow_dir $::env(FLOW_BUILD)
set sdc_file constraints/func.sdc

# LIBRARIES
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [list \
  $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_* sg13g2_sdfbbp_1 sg13g2_dl*_1 sg13g2_ebufn_* sg13g2_einvn_*}
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} ;# hold repair only

# FLOORPLAN
set site_name CoreSite
set target_utilization 0.53     ;# of the scan netlist at RTL freeze
set frozen_core {3026.40 2162.16} ;# core at RTL freeze, die 3,046.56 x 2,184.84 um
set max_utilization 0.58        ;# cells and macros over the core less the keep-out
set core_margin_x 10.08         ;# die edge to core, on the site grid
set core_margin_y 11.34         ;# die edge to core, on the row grid
set keepout_size 180.0          ;# north-east corner of the die
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set macro_channel 80.0          ;# between the two macros of a stack
set macro_halo 10.0             ;# placement halo around every macro
set macro_corner_clearance 50.0 ;# soft blockage along the inner macros' open ends
set mouth_depth 100.0           ;# partial blockage in front of each open channel end
set mouth_density 40            ;# its cell density limit, percent
set read_register_rows 5        ;# rows kept free of it at the outer macro's pins
set pin_corner_clearance 20.0

# Each stack lists its macros from the die edge inwards.
set macro_stacks {
  west_north {u_acc_bank0 u_acc_bank1} R0
  west_south {u_acc_bank3 u_acc_bank2} MX
  east_north {u_stokes_bank0 u_stokes_bank1} R0
  east_south {u_stokes_bank2 u_vf_table} MX
}

# Port name patterns by die edge; clk_core and rst_core_n sit in the middle of the south edge.
set pin_edges {
  west {pix_*}
  east {res_*}
  south {reg_* clk_reg rst_reg_n scan_*}
  south_centre {clk_core rst_core_n}
}
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2

# TRACKS AND ROUTING
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# POWER GRID
set rail_width 0.44
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set top_strap_layer TopMetal1
set top_strap_width 5.0
set top_strap_pitch 151.2
set rail_via_columns 1          ;# cut columns of the via stacks from rails to straps

# SCAN
set scan_chain_count 8
set scan_flop_map {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set first_stage_pattern {*stage1*}  ;# first flop of every synchronizer

# PARASITICS
# Sign-off reads maximum RC at the slow corner and minimum RC at the fast one,
# as the nominal extraction with its capacitance scaled by these factors. The
# flow's estimates and its own extraction use the same scaling.
set rc_corner_scales {slow 1.12 fast 0.88}

# PLACEMENT AND REPAIR
# With the configuration copies gated, their voters, reload multiplexers and
# group compares pack the area around the solver's parameter logic, and
# global routing overflowed at its west edge at 0.62 (3 to 8 tracks).
set place_density 0.60
# Empty sites left and right of every cell of these units in global
# placement. Their storage and operand multiplexers crowded global routing
# at the common density.
set padded_units {
  u_solver 0 1
  u_synth 0 1
}
# The solver's one-hot operand multiplexers gather the bits of all 44
# working entries, and their area was the tightest of global routing (112%
# of what detailed routing can fill) with the unit padding alone. The
# configuration copies' reload multiplexers (3,290 a22oi_1 cells for 3,558
# bits) filled the same edge of the solver's parameter logic, and so did
# the copies' nand4 and and4 cells, which left three Metal3 and Metal5
# edges beside the TopMetal1 strap at x = 1663.2 one track over.
set padded_masters {
  u_solver sg13g2_a22oi_1 3 3
  u_solver sg13g2_nand4_1 2 2
  u_solver sg13g2_and4_1 2 2
  u_cfg sg13g2_a22oi_1 2 2
  u_cfg sg13g2_nand4_1 2 2
  u_cfg sg13g2_and4_1 2 2
}
set read_register_levels 2      ;# cells between a macro output and its read register
set setup_margin 0.05
set hold_margin 0.06

# CLOCK TREES
set clock_cluster_size 8        ;# the Liberty fanout limit holds for clock nets
set clock_max_skew 0.25         ;# 3% of the core period, the port limit with macros
set sram_hold_margin 0.1        ;# extra hold uncertainty at the SRAM clock pins
# The tree is built from buffers and inverters together. Left to choose,
# the builder took buffers alone on release 1.0's placement, and its
# insertion at the slow corner came out about 0.6 ns later than with both.
set clock_tree_cells {
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
}
set clock_gate_cell sg13g2_slgcp_1
set clock_pin_slew_slow 0.15    ;# slow-corner clock pin slew that the routed repair keeps under


# SPARE CELLS
# Each group lies in one row, its cells abutting in this order. The number
# after a gate names the tie cell of its group that holds its inputs low,
# eight inputs at most for each tie.
set spare_group {
  nand2_0 sg13g2_nand2_1 0
  nand2_1 sg13g2_nand2_1 0
  tie_0 sg13g2_tielo -
  nor2_0 sg13g2_nor2_1 0
  inv_0 sg13g2_inv_1 0
  inv_1 sg13g2_inv_1 0
  nor2_1 sg13g2_nor2_1 1
  and2_0 sg13g2_and2_1 1
  tie_1 sg13g2_tielo -
  or2_0 sg13g2_or2_1 1
  xor2_0 sg13g2_xor2_1 1
  mux2_0 sg13g2_mux2_1 2
  tie_2 sg13g2_tielo -
  a21oi_0 sg13g2_a21oi_1 2
  buf_0 sg13g2_buf_2 2
  o21ai_0 sg13g2_o21ai_1 3
  tie_3 sg13g2_tielo -
  flop_0 sg13g2_sdfrbpq_1 3
}
set spare_tie_loads 8           ;# the Liberty default fanout limit
set spare_reach 100.0           ;# from every row site to the nearest group
set spare_pitch {384.0 86.0}    ;# staggered lattice, each row shifted by half
set spare_shift_limit 43.0      ;# lattice group moved further than this is dropped
set spare_gap 9.6               ;# free space between groups in a row

# GLOBAL ROUTING
# Metal2 and Metal3 carry most pin access, so their capacity is cut hardest
# to keep detailed routing short. Metal5 is cut least: the edges that stayed
# one track over after the repairs (1.2, and the first layout with spare
# cells) all lay beside a TopMetal1 strap, where the rail via stacks already
# take horizontal tracks, while Metal5 carried under a third of its tracks.
set route_layer_adjustments {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.10
}
# The router stops removing overflow once no edge is short of real tracks,
# while the overflow against the reduced capacities was still falling by
# about 50 tracks a round; a given round limit keeps it going.
set route_congestion_rounds 100
# Detailed routing starts only from global routes without overflow.
set route_overflow_limit 0

# FINISH
# Nets whose wires are routed again before fill. In net25193 the router
# joined a cell pin's off-track via to two Metal2 runs 0.05 um apart with
# patches, and sign-off's routing check marks Metal2 spacing there
# (188.9, 1022.5 um) while the router's own check and the DRC deck pass it.
# Routed again from an incremental global route, the net takes the pin by
# an on-track via.
set route_again_nets {net25193}
