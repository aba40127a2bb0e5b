set mode func
set here [file dirname [info script]]

source $here/clocks.sdc
source /opt/signoff/sdc.tcl

# scan enable is held low outside scan shift
set_case_analysis 0 [get_ports scan_en]

source $here/environment.sdc
source $here/sample_bus.sdc
source $here/configuration.sdc
source $here/results.sdc
source $here/status.sdc
source $here/scan.sdc
