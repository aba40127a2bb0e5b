set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set thread_count 4

# partition views, from the partition's latest layout
set partition trk_group
set partition_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set partition_build [expr {[info exists ::env(PARTITION_BUILD)] ? $::env(PARTITION_BUILD) : "build/trk_group"}]
set abstract_dir $::env(BUILD_DIR)/abstract
set view_corners {
    slow {1p08V_125C 1p08V_125C}
    typ {1p20V_25C 1p20V_25C}
    fast {1p32V_m40C 1p32V_m55C}
}

# floorplan
set die_margin 10.0
set channel_rows 10
set channel_limit 40.0
set partition_row_halo 1.0
set partition_orients {R0 MX R0 MX}
set logic_strip 250.0
set south_strip 250.0
set keepout 250.0
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set macro_order {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set macro_orient R270
set macro_halo 10.0
set macro_pin_halo 20.0
set macro_gap 20.0
set sample_pin_layer Metal3
set south_pin_layer Metal2
set routing_layers Metal2-TopMetal1
set utilization 0.60

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 60.0
set crossing_width 8.0
set crossing_pitch 75.6

# placement
set place_threads 8
set place_density 0.60
set place_seed 1
set anchor_reach 40.0
set enable_copy_buffer sg13g2_buf_2
set clock_mux_cell sg13g2_mux2_2
