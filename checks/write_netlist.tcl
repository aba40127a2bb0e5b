# The netlist of a top that is not routed yet, with its wires estimated from the
# global routes where they exist and else from the placement.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)

source $platform/setRC.tcl
if {[catch {estimate_parasitics -global_routing -spef_file $::env(CHECK_SPEF)}]} {
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}
