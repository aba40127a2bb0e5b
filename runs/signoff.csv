name,figure,value
harebell_trk,bench_block_wait_cycles,211
harebell_trk,bench_busy_pct,68.1
harebell_trk,bench_swap_cycles,4
harebell_trk,cell_area_um2,227384
harebell_trk,core_area_um2,5.80741e+06
harebell_trk,die_area_um2,5.91198e+06
harebell_trk,excepted_endpoints,42
harebell_trk,exceptions,10
harebell_trk,hold_slack_ns,0.041535
harebell_trk,max_delays_ns,8.333
harebell_trk,period_ns,8.333
harebell_trk,power_mw,52.9886
harebell_trk,setup_slack_ns,0.313929
harebell_trk,synth_cells,8797
harebell_trk,timed_endpoints,11393
harebell_trk,wire_length_um,1.03344e+06
harebell_trk_eco,bench_block_wait_cycles,211
harebell_trk_eco,bench_busy_pct,68.1
harebell_trk_eco,bench_swap_cycles,4
harebell_trk_eco,cell_area_um2,227391
harebell_trk_eco,core_area_um2,5.80741e+06
harebell_trk_eco,die_area_um2,5.91198e+06
harebell_trk_eco,excepted_endpoints,42
harebell_trk_eco,exceptions,10
harebell_trk_eco,hold_slack_ns,0.041753
harebell_trk_eco,max_delays_ns,8.333
harebell_trk_eco,period_ns,8.333
harebell_trk_eco,power_mw,54.2994
harebell_trk_eco,setup_slack_ns,0.313697
harebell_trk_eco,synth_cells,8797
harebell_trk_eco,timed_endpoints,11393
harebell_trk_eco,wire_length_um,1.03344e+06
trk_group,bench_block_wait_cycles,211
trk_group,bench_busy_pct,68.1
trk_group,bench_swap_cycles,4
trk_group,cell_area_um2,451468
trk_group,core_area_um2,1.06232e+06
trk_group,die_area_um2,1.09884e+06
trk_group,excepted_endpoints,0
trk_group,exceptions,1
trk_group,hold_slack_ns,0.087884
trk_group,period_ns,8.333
trk_group,power_mw,10.3583
trk_group,setup_slack_ns,0.1243
trk_group,synth_cells,22895
trk_group,timed_endpoints,27587
trk_group,wire_length_um,1.74264e+06
trk_group_eco,bench_block_wait_cycles,211
trk_group_eco,bench_busy_pct,68.1
trk_group_eco,bench_swap_cycles,4
trk_group_eco,cell_area_um2,469627
trk_group_eco,core_area_um2,1.06232e+06
trk_group_eco,die_area_um2,1.09884e+06
trk_group_eco,excepted_endpoints,0
trk_group_eco,exceptions,1
trk_group_eco,hold_slack_ns,0.056231
trk_group_eco,period_ns,8.333
trk_group_eco,power_mw,10.6829
trk_group_eco,setup_slack_ns,0.171051
trk_group_eco,synth_cells,23619
trk_group_eco,timed_endpoints,28108
trk_group_eco,wire_length_um,1.84702e+06
