# In the test modes test_mode holds every reset inactive, so rst_n reaches no
# register there and is constrained in functional mode alone.
if {$mode eq "func"} {
    set_input_delay -clock $main_clock 0.0 [get_ports rst_n]

    # rst_n is asserted asynchronously and released through a synchronizer in
    # each domain. The path to the synchronizers is bounded by one cclk period,
    # with the tree's latency left out, and has no removal check because the
    # release is resynchronized.
    set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
    set_false_path -hold -from [get_ports rst_n]
}
