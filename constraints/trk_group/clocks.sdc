# in shift and capture modes the root mux of the top sends tclk down the cclk tree,
# so tclk enters on the cclk port
if {$mode eq "func"} {
    set clock cclk
    create_clock -name cclk -period 8.333 [get_ports cclk]
} else {
    set clock tclk
    create_clock -name tclk -period 40.0 [get_ports cclk]
}

set_clock_uncertainty -setup 0.25 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
