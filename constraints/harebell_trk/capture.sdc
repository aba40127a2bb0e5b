set mode capture
set here [file dirname [info script]]

source $here/clocks.sdc

# scan capture: the root muxes pass tclk to both trees, every scan flop takes D
# and every clock gate follows its functional enable; scan_en is timed
set_case_analysis 1 [get_ports test_mode]

source $here/environment.sdc
source /opt/signoff/sdc.tcl

# The functional ports keep the budgets that shift mode gives them on tclk. The
# trees are one clock here, so the crossings carry no exception: each ends in a
# synchronizer's first stage and is timed for setup and hold.
source $here/samples.sdc
source $here/command.sdc
source $here/measurement.sdc
source $here/reset.sdc
source $here/scan.sdc
