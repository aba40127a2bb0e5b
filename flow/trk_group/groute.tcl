source flow/common/setup.tcl
source flow/common/report.tcl
load_stage 7_cts
set ::clock_tree_built 1
read_constraints func
free_scan_enable cclk
set_parasitics
set_routing_layers -signal $routing_layers

set block [ord::get_db_block]
set db [ord::get_db]

# The abstract that the top reads has no antenna figures, so the top's wire into an
# input would add to the antenna of gates in here unseen: a diode stands beside
# every input pin.
set diode [$db findMaster $diode_cell]
set diodes 0
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    regsub -all {[^A-Za-z0-9_]} [$port getName] _ name
    set inst [odb::dbInst_create $block $diode "input_diode_$name"]
    [$inst findITerm A] connect [$port getNet]
    $inst setLocation [expr {[$box xMin] - 2 * [$diode getWidth]}] [$box yMin]
    $inst setPlacementStatus PLACED
    incr diodes
}
puts "route: $diodes input diodes"
global_connect
detailed_placement
check_placement

foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
# Timing is repaired on the global routes, and the routes are made again for the
# cells that moved. A second round takes back the hold slack that the new routes
# of the first round's cells cost.
foreach round {1 2} {
    global_route
    estimate_parasitics -global_routing
    repair_timing -setup -hold -hold_margin $hold_margin
    detailed_placement
}
check_placement
global_connect
check_supply_pins
global_route -congestion_report_file $build/reports/8_groute_congestion.rpt -verbose

# antennas by the technology LEF, with a margin for the detailed wires
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $build/reports/8_groute_antenna.rpt

estimate_parasitics -global_routing
report_stage 8_groute
save_stage 8_groute
