# The sample bus leaves the top through one register for each partition, placed at
# the partition's east edge, so the wire is short and 1.5 ns covers the launching
# register and the skew between the top's leaves and the partition's.
set outside [at_mean_arrival $clock]
set_input_delay {*}$outside -max 1.5 [get_ports {sbus_data* sbus_valid sbus_first sbus_last sbus_slot*}]
set_input_delay {*}$outside -min 0.0 [get_ports {sbus_data* sbus_valid sbus_first sbus_last sbus_slot*}]
