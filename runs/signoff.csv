name,figure,value
harebell_trk,bench_block_wait_cycles,211
harebell_trk,bench_busy_pct,68.1
harebell_trk,bench_swap_cycles,4
harebell_trk,cell_area_um2,235957
harebell_trk,core_area_um2,5.80741e+06
harebell_trk,die_area_um2,5.91198e+06
harebell_trk,excepted_endpoints,40
harebell_trk,exceptions,12
harebell_trk,hold_slack_ns,0.116509
harebell_trk,max_delays_ns,8.333
harebell_trk,period_ns,8.333
harebell_trk,power_mw,53.666
harebell_trk,setup_slack_ns,0.138513
harebell_trk,synth_cells,9065
harebell_trk,timed_endpoints,18013
harebell_trk,wire_length_um,1.05528e+06
trk_group,bench_block_wait_cycles,211
trk_group,bench_busy_pct,68.1
trk_group,bench_swap_cycles,4
trk_group,cell_area_um2,472216
trk_group,core_area_um2,1.08608e+06
trk_group,die_area_um2,1.12331e+06
trk_group,excepted_endpoints,0
trk_group,exceptions,4
trk_group,hold_slack_ns,0.094744
trk_group,period_ns,8.333
trk_group,power_mw,10.5496
trk_group,setup_slack_ns,0.284241
trk_group,synth_cells,23701
trk_group,timed_endpoints,44344
trk_group,wire_length_um,1.82579e+06
