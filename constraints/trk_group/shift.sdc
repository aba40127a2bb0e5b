set mode shift
set here [file dirname [info script]]

source $here/clocks.sdc

# scan shift: test_mode holds each SRAM idle and its read data on the bypass
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
source $here/environment.sdc
source $here/sample_bus.sdc
source $here/configuration.sdc
source $here/results.sdc
source $here/status.sdc
source $here/scan.sdc
