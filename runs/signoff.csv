name,figure,value
harebell_trk,bench_block_wait_cycles,216
harebell_trk,bench_busy_pct,67.7
harebell_trk,bench_swap_cycles,4
harebell_trk,cell_area_um2,239911
harebell_trk,core_area_um2,5.80741e+06
harebell_trk,die_area_um2,5.91198e+06
harebell_trk,excepted_endpoints,40
harebell_trk,exceptions,12
harebell_trk,hold_slack_ns,0.115129
harebell_trk,max_delays_ns,8.333
harebell_trk,period_ns,8.333
harebell_trk,power_mw,53.6643
harebell_trk,setup_slack_ns,0.271788
harebell_trk,synth_cells,9038
harebell_trk,timed_endpoints,18021
harebell_trk,wire_length_um,1.05714e+06
trk_group,bench_block_wait_cycles,216
trk_group,bench_busy_pct,67.7
trk_group,bench_swap_cycles,4
trk_group,cell_area_um2,472216
trk_group,core_area_um2,1.08608e+06
trk_group,die_area_um2,1.12331e+06
trk_group,excepted_endpoints,0
trk_group,exceptions,4
trk_group,hold_slack_ns,0.094744
trk_group,period_ns,8.333
trk_group,power_mw,10.5351
trk_group,setup_slack_ns,0.284241
trk_group,synth_cells,23701
trk_group,timed_endpoints,44344
trk_group,wire_length_um,1.82579e+06
