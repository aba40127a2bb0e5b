set mode shift
set here [file dirname [info script]]

source $here/clocks.sdc
source /opt/signoff/sdc.tcl
source $here/environment.sdc
source $here/sample_bus.sdc
source $here/configuration.sdc
source $here/results.sdc
source $here/status.sdc
source $here/scan.sdc
