# sclk is forwarded by the front end with the samples, so their window is given at
# the pins against the clock as it enters, not against the tree's mean arrival.
# In the test modes no clock comes with the samples: tclk enters on the south edge
# and reaches the capture registers through the sclk root mux at the west edge,
# 1.6 ns later than sclk would at the slow corner, so the window counts from the
# mean tclk arrival, as for the other ports.
if {$mode ne "func"} {
    set outside [at_mean_arrival $sample_clock]
    set_input_delay {*}$outside -max 11.0 [get_ports {smp_data* smp_valid}]
    set_input_delay {*}$outside -min 1.0 [get_ports {smp_data* smp_valid}]
} else {
    set_input_delay -clock $sample_clock -max 11.0 [get_ports {smp_data* smp_valid}]
    set_input_delay -clock $sample_clock -min 1.0 [get_ports {smp_data* smp_valid}]
}
