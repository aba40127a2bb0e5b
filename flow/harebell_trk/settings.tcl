set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# corners: cell and SRAM conditions, and the capacitance against the nominal
# extraction rules
set corner_conditions {
    slow {1p08V_125C 1p08V_125C 1.12}
    typ {1p20V_25C 1p20V_25C 1.0}
    fast {1p32V_m40C 1p32V_m55C 0.88}
}
set flow_corners {slow fast}

# threads, pinned: 4 in every step and 8 in the global placement and the
# detailed route
set thread_count 4

# partition views, the routed ones or else from the partition's latest layout
set partition trk_group
set partition_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set partition_build [expr {[info exists ::env(PARTITION_BUILD)] ? $::env(PARTITION_BUILD) : "build/trk_group"}]
set abstract_dir $::env(BUILD_DIR)/abstract

# floorplan
set die_margin 10.0
set channel_rows 10
set channel_limit 40.0
set partition_row_halo 1.0
set partition_row_halo_x 1.92
set partition_orients {R0 MX R0 MX}
# The die was frozen with the RTL at 2,641.92 um wide, with a 250 um strip
# beside the partitions. The strip takes what the partitions give back.
set die_width 2641.92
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

# scan: two chains through each partition, the top's flops by location after
# them
set partition_chains 2
set scan_band 30.0
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi

# placement
set place_threads 8
set place_density 0.60
set place_seed 1
set anchor_reach 40.0
set enable_copy_buffer sg13g2_buf_2
set clock_mux_cell sg13g2_mux2_2

# spare cell clusters: a grid over the rows that leaves no site farther than
# 145 um from a grid point, so that with the cluster's snap to rows and sites
# none lies beyond 150 um; the SRAMs stand on their side, pins west
set spare_reach 145.0
set spare_halos [list RM_* [list $macro_pin_halo $macro_halo] $partition [list $partition_row_halo_x $partition_row_halo]]
set spare_channels [list $partition $partition_row_halo_x]

# clock trunk: like buffers at most trunk_step apart on a spine trunk_offset east
# of the regional gates, its long runs on the upper layers
set trunk_buffer sg13g2_buf_8
set trunk_step 290.0
set trunk_offset 20.0
set trunk_layers Metal5-TopMetal1
set delay_buffer sg13g2_buf_2
set trunk_padding_limit 40
# Buffers past the sclk root mux. Sign-off read the sclk leaves 1.27 ns ahead of
# the mean tclk arrival at the top's port registers without them (bound 1.2 ns),
# and two routed builds of the same flow read this 0.21 ns apart, so the tree
# waits about 0.3 ns at the slow corner.
set sample_delay_buffers 3

# clock trees below the trunk
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.3
set hold_margin 0.1

# routing
set route_threads 8
set diode_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
# share of each layer's tracks held back from global routing, Metal2 most because
# it carries most pin access
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# repair on the routed database, shift mode first
set level_scripts {flow/harebell_trk/partition.tcl flow/harebell_trk/clocks.tcl}
set eco_routing_layers [list -signal $routing_layers -clock $trunk_layers]
# Flat timing read the hold of the command inputs' paths (cmd_data to u_cmd)
# 0.06 to 0.08 ns below this stage, which times the partitions by their views
# and so takes the input delays' reference pins at the views' latency.
set eco_hold_margin 0.12
# In the test modes the ring's bypass carries its write pins, on the sclk tree,
# to the ring reader's registers on the cclk tree, whose leaves tclk reaches
# about 1.1 ns later at the slow corner. The hold padding goes on the bypass
# branch before each read-data mux.
set eco_bypass_macros {u_ring.u_macro}
set eco_bypass_delay_cell sg13g2_dlygate4sd3_1
# With the technology LEF's cut resistances this stage's extraction read the
# top's worst setup 0.05 ns below sign-off's on release 1.2's layouts (+0.264
# against +0.314 ns), on the safe side, so the 0.35 ns that release 1.1 held
# here for its optimistic extraction goes. Flat timing reads the paths from
# cmd_data below this stage, since the ports' budgets count from the mean
# cclk arrival, which flat timing takes over the partitions' flops as well:
# 0.10 ns on release 1.2's layouts, and 0.183 ns on the enable-ordering
# layout (+0.163 ns here, -0.020 ns flat, to u_cmd.error_next_q[31]). The
# top repairs to a margin of 0.25 ns.
set eco_setup_margin 0.25
