source flow/common/setup.tcl
source flow/common/report.tcl
load_stage 5_stitch
read_constraints func
set_parasitics
set_routing_layers -signal $routing_layers
set_thread_count $place_threads

cluster_clock_gates
global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# a buffer at every port that switches, so that the top sees one cell's pin there;
# buffer_ports leaves out inputs under case analysis, so scan_en gets its own
buffer_ports
set box [[lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_buf_2 -net scan_en -buffer_name scan_en_input -net_name scan_en_buffered \
    -location [list [expr {[$box xMin] / double($dbu) - 5.0}] [expr {[$box yMin] / double($dbu)}]]

# scan_en is held by case analysis, so its tree needs -case_ports
repair_design -case_ports
repair_tie_fanout
global_connect
estimate_parasitics -placement

check_constraints
check_macros
check_supply_pins

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/6_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/6_place_hold.rpt
report_units $reports/6_place_units.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_electrical.rpt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 6_place
write_def $build/6_place.def
write_verilog $build/6_place.v
