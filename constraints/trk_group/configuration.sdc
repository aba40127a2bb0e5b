# Configuration writes come from the arbiter register in the top's command unit and
# reach the farthest partition over about 1,200 um, so the top keeps 3.0 ns.
set outside [at_mean_arrival $clock]
set_input_delay {*}$outside -max 3.0 [get_ports {cfg_valid cfg_addr* cfg_data* cfg_gen*}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_valid cfg_addr* cfg_data* cfg_gen*}]

# cfg_ready returns over the same distance to the arbiter, which joins the four partitions
set_output_delay {*}$outside -max 3.5 [get_ports cfg_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_ready]
