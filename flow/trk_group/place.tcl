source flow/common/setup.tcl
load_stage 3_pdn
read_constraints func
set_parasitics
set_routing_layers -signal $routing_layers
set_thread_count $place_threads

# A first placement by wire length gives the places by which the scan chains are
# stitched; the timed placement follows on the stitched netlist.
cluster_clock_gates
global_placement -density $place_density -random_seed $place_seed

set spare_clock_net [[[ord::get_db_block] findBTerm cclk] getNet]
set spare_scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
source flow/common/spares.tcl
save_stage 4_place
