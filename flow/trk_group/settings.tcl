set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}

# corners: cell and SRAM conditions, and the capacitance against the nominal
# extraction rules, which are the only ones the kit gives for this extractor
set corner_conditions {
    slow {1p08V_125C 1p08V_125C 1.12}
    typ {1p20V_25C 1p20V_25C 1.0}
    fast {1p32V_m40C 1p32V_m55C 0.88}
}
# setup binds at the slow corner and hold at the fast one, so the layout is timed
# at both
set flow_corners {slow fast}

# threads, pinned: 4 in every step and 8 in the global placements
set thread_count 4
set place_threads 8

# floorplan
set utilization 0.52
# growth from the synthesized scan cells to the routed partition, measured with
# the gates driving their flops directly (425,426 to 452,114 um2)
set layout_growth 0.063
set aspect_ratio 4.2
# The height was frozen with the RTL (for 4.2:1 at a growth of 0.10) and sets the
# top's stack, so the outline follows the cell area along its long side alone.
set core_height 510.30
set macro_gap 20.0
set macro_orient R0
set macro_halo 10.0
set macro_pin_halo 20.0
set pin_layer Metal3
set pin_span 220.0
# Metal1 holds the rails and the cells' pins, so signals route on Metal2 to Metal5
set routing_layers Metal2-Metal5

# scan
set scan_chains 2
set scan_band 30.0

# power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set macro_strap_width 2.2
set macro_strap_pitch 20.0

# placement
set place_density 0.60
set place_seed 1

# spare cell clusters: a grid over the rows that leaves no site farther than
# 145 um from a grid point, so that with the cluster's snap to rows and sites
# none lies beyond 150 um
set spare_reach 145.0
set spare_halos [list RM_* [list $macro_halo $macro_pin_halo]]
set spare_channels {}

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 60.0
# The farthest sinks lie 2,200 um from the clock pin. Buffers 250 um apart on
# that run gave 0.6 ns less insertion than 160 um, at the same skew.
set cts_buffer_distance 250.0
set cts_max_skew 0.3
# slow-corner aim at the flops, about 0.13 ns at typical against the 0.15 ns limit
set cts_max_slew 0.2
set hold_margin 0.1

# routing
set route_threads 8
set diode_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
# share of each layer's tracks held back from global routing, Metal2 most because
# it carries most pin access
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# repair on the routed database, shift mode first
set level_scripts {}
set eco_routing_layers [list -signal $routing_layers]
set eco_hold_margin 0.05
# Flat timing reads the partition's paths as this stage does, and it must keep
# a margin for the top's extraction of the same paths, so the partition
# repairs setup to 0.1 ns.
set eco_setup_margin 0.1
