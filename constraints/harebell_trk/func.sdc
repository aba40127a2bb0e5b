set mode func
set here [file dirname [info script]]

source $here/clocks.sdc

# functional mode: the root muxes pass cclk and sclk, and every scan flop takes D
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $here/environment.sdc
source /opt/signoff/sdc.tcl
source $here/samples.sdc
source $here/crossings.sdc
source $here/command.sdc
source $here/measurement.sdc
source $here/reset.sdc
source $here/scan.sdc
