set mode capture
set here [file dirname [info script]]

# scan capture: the functional paths on tclk, which enters on the cclk port, with
# scan_en timed from its port and the clock gates following their functional
# enables
source $here/clocks.sdc

# test_mode holds each SRAM idle and its read data on the bypass, whose
# paths from the wrapper's inputs to the read registers are timed
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
source $here/environment.sdc
source $here/sample_bus.sdc
source $here/configuration.sdc
source $here/results.sdc
source $here/status.sdc
source $here/scan.sdc
