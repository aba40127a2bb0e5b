# Shift and capture take 10 ns each way on tclk. In capture mode scan_en is free,
# so its net to every scan enable and clock gate test enable is timed from the
# port. In functional mode the chain ends reach only scan data pins, which the low
# scan enable deselects, and the ports take the budget of the command stream on
# cclk.
set outside [at_mean_arrival $main_clock]
if {$mode ne "func"} {
    set_input_delay {*}$outside -max 10.0 [get_ports {scan_en scan_in*}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
    set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
} else {
    set_input_delay {*}$outside -max 3.8 [get_ports scan_in*]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
    set_output_delay {*}$outside -max 4.2 [get_ports scan_out*]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

    # The partitions end their chains in an AND with test_mode, so their scan
    # outputs are low here. Their views keep the chains' arcs for the test
    # modes, which would otherwise reach the lockup latches in this mode.
    set_case_analysis 0 [get_pins u_group*/scan_out*]
}
