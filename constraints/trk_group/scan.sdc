# Shift and capture take the top's budget of 10 ns each way on tclk, scan_en
# among the inputs, so its net to every scan enable and clock gate test enable is
# timed in both. In functional mode the chain ends only reach scan data pins,
# which the low scan enable deselects, and scan_in takes the functional budget of
# the results. scan_out is timed at the top into a lockup latch that opens at the
# falling edge at the regional gate, so each chain end must reach its port within
# 1.3 ns of the mean clock arrival.
set outside [at_mean_arrival $clock]
if {$mode ne "func"} {
    set_input_delay {*}$outside -max 10.0 [get_ports {scan_en scan_in*}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
    set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
} else {
    set_input_delay {*}$outside -max 3.5 [get_ports scan_in*]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$outside -max 6.8 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
}
