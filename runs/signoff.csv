name,figure,value
trk_group,cell_area_um2,468649
trk_group,core_area_um2,1.15685e+06
trk_group,die_area_um2,1.19533e+06
trk_group,excepted_endpoints,0
trk_group,exceptions,1
trk_group,hold_slack_ns,0.079628
trk_group,period_ns,8.333
trk_group,setup_slack_ns,0.309207
trk_group,synth_cells,22895
trk_group,timed_endpoints,27587
trk_group,wire_length_um,1.61684e+06
