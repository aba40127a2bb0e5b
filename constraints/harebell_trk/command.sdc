# The command stream registers stand beside the south pins, so the budget counts
# from the mean cclk arrival at the top's registers.
set outside [at_mean_arrival $main_clock]
set_input_delay {*}$outside -max 3.8 [get_ports {cmd_data* cmd_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {cmd_data* cmd_valid}]
set_output_delay {*}$outside -max 4.2 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0.0 [get_ports cmd_ready]
