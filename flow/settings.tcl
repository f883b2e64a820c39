# Layout settings

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set fifo_master RM_IHPSG13_1P_256x64_c2_bm_bist
set apod_master RM_IHPSG13_1P_256x64_c2_bm_bist
set delay_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_height 118.78
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set timing_corner slow
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Floorplan: utilization and die
set util_partition 0.62
set util_top 0.64
set die_aspect 3.0
set die_aspect_min 2.97
set die_aspect_max 3.03
set die_fit exact
set die_area_max 7.0e6
# Outline, grid pitch and west column of release 1.2, held because the chip's
# floorplan takes them as fixed; with an empty list the plan sizes them from
# the synthesized areas
set plan_frozen_outline {tm1_pitch 74.4 part_w 1095.84 part_h 1288.98 west_w 61.44 die_w 4581.6 die_h 1527.12}
set top_area_estimate 1.0e6

# Floorplan: grids (site 0.48 x 3.78, tracks 0.48 in x and 0.42 in y)
set site_width 0.48
set row_height 3.78

# Floorplan: partition margins and keep-outs
set partition_core_x 1.92
set partition_core_y 3.78
set sram_halo_pins 11.34
set sram_halo_side 4.80
set sram_back_gap 1.89
set pin_edge_clearance 15.0
set pin_min_tracks 2
set lane_key lane
set fifo_key fifo
set band_a_cells {*chan_stage*}
set band_b_cells {*cascade*}
set column_cells {*delay_accum* *coef_load*}

# Floorplan: top margins, channels and columns
set top_core_x 7.68
set top_core_y 7.56
set channel_width 20.16
set channel_width_max 30.0
set column_min_width 60.48
set west_column_cells {*align*}
set east_column_cells {*output* *beam* *u_out*}
set table_sram_gap 4.80
set north_logic_min 83.16

# Routing layers
set partition_signal_layers Metal2-Metal5
set top_signal_layers Metal2-TopMetal1
set partition_pin_layer_we Metal3
set partition_pin_layers_north {Metal2 Metal4}
set top_pin_layer_we Metal3
set top_pin_layers_north {Metal2 Metal4}

# Grid
set rail_width 0.44
set tm1_pitch_target 75.6
set partition_tm1_width 6.0
set top_tm1_width 4.0
set reserved_track_width 8.0
set reserved_track_min_share 0.05
set sram_m5_width 2.0
set sram_m5_pitch 12.0
set top_tm2_width 10.0
set top_tm2_pitch 60.0
set tap_length 10.0
set rail_via_columns_partition 8
set rail_via_columns_top 4
set top_band_sram 0

# Placement
set util_placed_max 0.70
set place_density_partition 0.70
set place_density_top 0.70
set hold_padding_sites 2

# Placement: spare cells, in as few clusters as leave every row point within
# spare_plan_reach um of one, so that the repairs keep each cell within the
# spare_reach that the floorplan check holds. A cluster lies in spare_rows rows,
# at least spare_macro_clearance um from every SRAM and partition.
set spare_cells {
    sg13g2_sdfrbpq_1 2 sg13g2_slgcp_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1
    sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_a22oi_1 1
    sg13g2_dlygate4sd3_1 1
}
set spare_plan_reach 150.0
set spare_reach 200.0
set spare_tie_fanout 8
set spare_span_max 60.0
set spare_rows 4
set spare_macro_clearance 30.0
set place_repair_timing 1
set wns_target_placed -0.33
set spread_end_width 60.0
set spread_end_density 50

# Clock tree
set repair_corners {slow fast}
set cts_cluster_size 8
set cts_buffer_distance 200
# The top's own tree spans 4.6 mm from the port: repeaters every 200 um made
# it 0.3 ns slower than the spine and the partitions' own insertion together
set top_cts_buffer_distance 600
set cts_max_skew 0.15
set sram_clock_offset 0.5
# The top's SRAMs lead their own registers, whose clock the repairs after the
# hanging delayed by up to 0.08 ns more, and routing moved them by up to 0.12 ns
set top_sram_clock_offset 0.40
set sram_clock_window 0.1
set sram_clock_reach 300
# The top hangs its table SRAMs behind a buffer at the tree net, so the wire
# to the pin loads only that buffer and a farther net may serve
set top_sram_clock_reach 2000
set hold_margin 0.1
# The routed repair works on its own parasitics, which read the partition's worst
# SRAM input 0.017 ns better than extraction and 0.023 ns better than sign-off
# (0.109 against 0.092 and 0.086 ns at 165 MHz): it aims above the 0.09 ns target
set eco_hold_margin 0.12
# Output ports with less setup slack at slow than this have their delay cells
# judged again on the routed top
set port_trim_setup 0.3
# Sign-off holds the partition to 0.3 ns of setup slack, and the flow's timer
# read up to 0.11 ns worse than sign-off on the same layout.
# The top holds 0.5 ns, and its scan input ports reach their first registers
# over wires of up to 2 mm whose extracted delay came out 0.12 ns over the
# global routes' estimate
set setup_margin {rxbf_partition 0.3 rxbf_top 0.7}
set axi_clock_window 0.1
set clock_delay_cell sg13g2_dlygate4sd3_1
set clock_trim_cell sg13g2_buf_1
set clock_isolate_cell sg13g2_buf_4
set spine_cell sg13g2_buf_16
set spine_leaf_cell sg13g2_buf_8
set clock_spine_window 0.1
set clock_balance_tolerance 0.1
set clock_trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Slew to which the top's repairs work, below the library's 2.5 ns: the flags
# logic behind the partitions' status outputs ran at 1.4 ns slews over long
# wires, where the flow's timer and the sign-off's parted by 0.4 ns
set top_repair_slew 1.0

# Routing
# The top's horizontal layers keep 95% of their tracks: at 165 MHz its own logic
# gathers round the north ports, and the routes to it across the via stacks of
# the TopMetal1 straps at x 2664 and 2701 um overflowed by one or two tracks in
# 24 gcells with 85% (3 gcells with 95%)
set route_adjustments_partition {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_adjustments_top {Metal2 0.65 Metal3 0.05 Metal4 0.15 Metal5 0.05 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rules_file rcx_patterns.rules
set route_overflow_limit 100
set route_slack_floor -0.2

# Extraction: capacitance of each corner on the nominal rules, as the sign-off
# makes its max and min RC
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
