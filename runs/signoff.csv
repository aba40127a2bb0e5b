name,figure,value
harebell_trk,bench_block_wait_cycles,211
harebell_trk,bench_busy_pct,68.1
harebell_trk,bench_swap_cycles,4
harebell_trk,cell_area_um2,219573
harebell_trk,core_area_um2,5.80741e+06
harebell_trk,die_area_um2,5.91198e+06
harebell_trk,excepted_endpoints,42
harebell_trk,exceptions,10
harebell_trk,hold_slack_ns,0.048955
harebell_trk,max_delays_ns,8.333
harebell_trk,period_ns,8.333
harebell_trk,power_mw,64.8138
harebell_trk,setup_slack_ns,0.21942
harebell_trk,synth_cells,8913
harebell_trk,timed_endpoints,11350
harebell_trk,wire_length_um,1.07165e+06
trk_group,bench_block_wait_cycles,211
trk_group,bench_busy_pct,68.1
trk_group,bench_swap_cycles,4
trk_group,cell_area_um2,467426
trk_group,core_area_um2,1.09319e+06
trk_group,die_area_um2,1.13062e+06
trk_group,excepted_endpoints,0
trk_group,exceptions,1
trk_group,hold_slack_ns,0.079082
trk_group,period_ns,8.333
trk_group,power_mw,11.6648
trk_group,setup_slack_ns,0.793552
trk_group,synth_cells,22895
trk_group,timed_endpoints,27587
trk_group,wire_length_um,1.62732e+06
