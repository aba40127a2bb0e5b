source flow/common/setup.tcl
source flow/common/report.tcl
load_stage 6_place
read_constraints func
set_parasitics
set_routing_layers -signal $routing_layers

# Each synthesis gate drives its few flops directly, placed as one cluster with
# them, so the nets behind the gates are built first and only where a gate falls
# short of the slew aim. The tree on cclk then counts the time behind each gate.
# It is built of buffers alone, which drew 0.17 mW less than with inverters at
# the workload.
# Liberty bars a fanout over 8 on clock nets too, so the leaf clusters stop at 8.
set gated_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $gated_nets \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}[tree_options gates]
clock_tree_synthesis -clk_nets cclk \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    {*}[tree_options buffers]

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
