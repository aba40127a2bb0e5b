set mode shift
set here [file dirname [info script]]

source $here/clocks.sdc

# scan shift: the root muxes pass tclk to both trees, and every scan flop and
# clock gate follows scan_en
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $here/environment.sdc
source /opt/signoff/sdc.tcl

# The functional ports keep their budgets, taken on tclk, so that no port is left
# unconstrained while the chains shift.
source $here/samples.sdc
source $here/command.sdc
source $here/measurement.sdc
source $here/reset.sdc
source $here/scan.sdc
