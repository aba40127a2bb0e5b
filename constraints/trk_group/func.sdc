set mode func
set here [file dirname [info script]]

source $here/clocks.sdc
source /opt/signoff/sdc.tcl

# scan enable is held low outside scan shift, and test_mode low outside the
# test modes, so that each SRAM is the macro behind its enable and read gates
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $here/environment.sdc
source $here/sample_bus.sdc
source $here/configuration.sdc
source $here/results.sdc
source $here/status.sdc
source $here/scan.sdc
