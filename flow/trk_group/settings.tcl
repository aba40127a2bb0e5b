set macros {RM_IHPSG13_2P_256x32_c2_bm_bist}

# threads, pinned: 4 in every step and 8 in the global placements
set thread_count 4
set place_threads 8

# floorplan
set utilization 0.52
set layout_growth 0.175
set aspect_ratio 4.0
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
