source flow/common/setup.tcl
source flow/common/report.tcl
source flow/harebell_trk/partition.tcl
source flow/harebell_trk/clocks.tcl
load_stage 7_cts
set ::clock_tree_built 1
read_constraints func
set_parasitics
set_routing_layers -signal $routing_layers -clock $trunk_layers

set block [ord::get_db_block]
set db [ord::get_db]
find_regional_gates

# The partition's abstract hides the gates behind its inputs and the drivers of
# its outputs from the antenna check, so a diode stands beside each of its input
# pins and beside each top cell input that it drives.
set diode [$db findMaster $diode_cell]
set diodes 0
proc add_diode {name net iterm} {
    set inst [odb::dbInst_create $::block $::diode $name]
    [$inst findITerm A] connect $net
    lassign [$iterm getAvgXY] found x y
    $inst setLocation [expr {$x - 2 * [$::diode getWidth]}] $y
    $inst setPlacementStatus PLACED
    incr ::diodes
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        regsub -all {[^A-Za-z0-9_]} "[$inst getName]_[[$iterm getMTerm] getName]" _ name
        if {[$iterm isInputSignal]} {
            add_diode partition_diode_$name $net $iterm
            continue
        }
        foreach load [$net getITerms] {
            if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
            regsub -all {[^A-Za-z0-9_]} "[[$load getInst] getName]_[[$load getMTerm] getName]" _ load_name
            add_diode partition_diode_$load_name $net $load
        }
    }
}
puts "route: $diodes diodes at the partitions' pins"
global_connect
detailed_placement
check_placement

foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set reports $build/reports
file mkdir $reports
global_route

# slew and load, then timing on the global routes, then the routes again for the
# cells that moved
estimate_parasitics -global_routing
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supply_pins
global_route -congestion_report_file $reports/8_groute_congestion.rpt -verbose

# antennas by the technology LEF, with a margin for the detailed wires
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
check_antennas -report_file $reports/8_groute_antenna.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/8_groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/8_groute_hold.rpt
report_units $reports/8_groute_units.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/8_groute_electrical.rpt
report_clock_targets 8_groute
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 8_groute
