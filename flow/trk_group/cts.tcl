source flow/common/setup.tcl
source flow/common/report.tcl
load_stage 6_place
read_constraints func
set_parasitics
set_routing_layers -signal $routing_layers

# Liberty bars a fanout over 8 on clock nets too, so the leaf clusters stop at 8.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -max_skew $cts_max_skew

# port budgets against the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints func
free_scan_enable cclk
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supply_pins
estimate_parasitics -placement

report_stage 7_cts
save_stage 7_cts
