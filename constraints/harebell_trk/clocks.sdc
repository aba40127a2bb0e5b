# The trk_clock_mux at the root of each tree selects tclk when test_mode is 1, so
# in shift and capture modes tclk alone is defined and reaches every register
# through both muxes, and the two trees are one clock.
if {$mode eq "func"} {
    create_clock -name cclk -period 8.333 [get_ports cclk]
    create_clock -name sclk -period 24.437 [get_ports sclk]
    set_clock_uncertainty -setup 0.25 [get_clocks cclk]
    set_clock_uncertainty -hold 0.05 [get_clocks cclk]
    set_clock_uncertainty -setup 0.7 [get_clocks sclk]
    set_clock_uncertainty -hold 0.05 [get_clocks sclk]
    set main_clock cclk
    set sample_clock sclk
} else {
    create_clock -name tclk -period 40.0 [get_ports tclk]
    set_clock_uncertainty -setup 0.25 [get_clocks tclk]
    set_clock_uncertainty -hold 0.05 [get_clocks tclk]
    set main_clock tclk
    set sample_clock tclk
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
