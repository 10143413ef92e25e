# Flow settings for orbitar_wrs, grouped by stage

# Design and run
set design orbitar_wrs
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_512x16_c2_bm_bist
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set slow_cell_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set slow_sram_lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
set fast_cell_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set fast_sram_lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds $sram_dir/gds/$sram_master.gds
set rc_script $platform_dir/setRC.tcl

# Clock gates come only from the RTL wrapper. The other two follow the
# platform's own list.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Synthesis
set clock_gate_cell sg13g2_slgcp_1
set synth_period_ps 8695
set abc_driver_cell sg13g2_buf_4
set abc_load_ff 6.0
set tie_high_cell {sg13g2_tiehi L_HI}
set tie_low_cell {sg13g2_tielo L_LO}

# Floorplan
set core_utilization 0.52
set die_aspect_ratio 4.0
set site_width 0.48
set row_height 3.78
# The long-edge margin holds the two supply bars and the jumper landings,
# the short-edge margin only the west pins.
set margin_long_um 60.48
set margin_short_um 10.08
set macro_spacing_um 20.0
set macro_halo_um 10.0
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_min_distance_um 2.0
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set rail_width_um 0.44
set m5_strap_width_um 2.8
set m5_strap_pitch_um 37.8
set tm1_strap_width_um 8.0
set tm1_strap_spacing_um 4.0
set tm1_pairs_per_third 12
set tm1_strap_widening_um 8.0

# Edge bars on TopMetal1. Each long edge has an outer bar at the die edge
# and an inner bar beside it. The outer rail alternates between the edges,
# so each rail crosses the other's bar on one edge only.
set bar_outer_net {south VSS north VDD}
set bar_width_um 23.0
set bar_spacing_um 2.0
set bar_clearance_um 1.68
set jumper_width_um 28.0
set jumper_overlap_um 8.0
set tap_stub_width_um 24.0
set tap_plate_overhang_um 20.0
set tap_pin_height_um 10.0
set topvia1_cut_um 0.42
set topvia1_space_um 0.42
set topvia1_enclosure_above_um 0.42

# IR analysis at the typical corner. Drop scales with power, so results are
# taken to the virus power of the sign-off run's power report, which
# scripts/ir_drop.tcl reads from VIRUS_POWER_MW.
set typ_cell_lib $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set typ_sram_lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
set supply_voltage 1.2
set ir_input_activity 0.2
set ir_limit_pct 1.6
set ir_clock_limit_pct 1.2
set budget_edge_mv 4.0
set budget_tm1_mv 4.0
set budget_stack_mv 3.0
set budget_rail_mv 1.0

# Scan
set scan_flop_pattern {sg13g2_sdf*}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_output_pin Q
set scan_smp_chains 7
set scan_reg_chain 7
set scan_max_length 800
set sync_first_stage_pattern {*meta_q*}

# Placement. The clock tree, hold buffers and repair add 15 to 20% of cell
# area after this stage, so cells are spread to about 52% locally to keep
# every region under 60% at the end.
set place_density 0.52
set place_timing_driven 1

# Repair and timing report
set timing_corner slow
set report_paths 10

# Clock tree. The trunk carries clk_smp from the west pin to the centre of
# the block, where the balanced tree starts. The library's fanout limit of
# 8 also binds the clock nets.
set trunk_buffer sg13g2_buf_16
set trunk_spacing_um 250.0
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter_um 60
set cts_buffer_distance_um 300
# Leaves arriving earlier than this before the latest sink get a buffer
set skew_target_ns 0.45
set skew_pad_rounds 2
set skew_pad_buffer sg13g2_buf_8

# Repair after the tree, slow corner for setup, both for hold. The margins
# cover the step from estimated to extracted wires. At 0.05 ns of hold
# margin, 72 endpoints still missed by up to 0.12 ns at the fast corner
# once extracted, and the SRAM outputs' 64 fF limit was exceeded by up to
# 80%.
set setup_margin_ns 0.1
set hold_margin_ns 0.15
set slew_margin_pct 20
set cap_margin_pct 30

# Global route. Metal1 is left to pin access, and Metal2 and Metal3 are
# kept lighter to speed up detailed routing.
set route_layer_min Metal2
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_ratio_margin 30

# Fill, placed after routing. Decap cells are left out because they break
# rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed route
set route_iterations 64

# Floorplan check targets
set region_utilization_limit 0.60
set macro_band_depth_um 60.0
set signal_layer_min Metal1
set signal_layer_max Metal5
