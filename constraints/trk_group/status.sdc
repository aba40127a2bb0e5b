# The enable mask comes from a sequencer register in the middle of the top.
set outside [at_mean_arrival $clock]
set_input_delay {*}$outside -max 3.0 [get_ports grp_enable_mask*]
set_input_delay {*}$outside -min 0.0 [get_ports grp_enable_mask*]

# The reset leaves a register beside the partition: asserted at once, released on cclk.
set_input_delay {*}$outside -max 1.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# grp_idle leaves a register here, and the sequencer joins the four partitions' idle
# bits before its own register.
set_output_delay {*}$outside -max 4.0 [get_ports grp_idle]
set_output_delay {*}$outside -min 0.0 [get_ports grp_idle]
