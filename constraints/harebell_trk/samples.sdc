# sclk is forwarded by the front end with the samples, so their window is given at
# the pins against the clock as it enters, not against the tree's mean arrival.
set_input_delay -clock $sample_clock -max 11.0 [get_ports {smp_data* smp_valid}]
set_input_delay -clock $sample_clock -min 1.0 [get_ports {smp_data* smp_valid}]
