# Result words go to registers in the top's loop filter and dump unit, about 1,200 um
# away from the farthest partition, where the four result streams are selected.
set outside [at_mean_arrival $clock]
set_output_delay {*}$outside -max 3.5 [get_ports {res_valid res_data* res_tag*}]
set_output_delay {*}$outside -min 0.0 [get_ports {res_valid res_data* res_tag*}]

# res_ready is formed in the top from the loop filter's and dump unit's state
set_input_delay {*}$outside -max 3.5 [get_ports res_ready]
set_input_delay {*}$outside -min 0.0 [get_ports res_ready]
