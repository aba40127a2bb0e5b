source flow/common/setup.tcl
source flow/common/report.tcl
source flow/harebell_trk/partition.tcl
source flow/harebell_trk/clocks.tcl
load_stage 10_eco
find_regional_gates

# one extraction, its capacitance scaled for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco.spef
set in [open $build/10_eco.spef]
set text [read $in]
close $in
foreach corner $flow_corners {
    set scaled $text
    set capacitance [lindex [dict get $corner_conditions $corner] 2]
    if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $capacitance PF" scaled]} {
        stop "the extraction gave no capacitance unit of 1 PF"
    }
    set out [open $build/10_eco_$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $build/10_eco_$corner.spef
}
set ::clock_tree_built 1
read_constraints func
check_top_constraints

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/final_hold.rpt
report_units $reports/final_units.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_targets final

# each regional gate's enable, setup and hold at the gate
foreach corner $flow_corners {
    foreach gate $regional_gates {
        set slacks {}
        foreach delay {max min} {
            with_output_to_variable text {report_checks -path_delay $delay -scene $corner -to [get_pins $gate/GATE] -digits 3}
            if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
                stop "no $delay path to $gate/GATE at the $corner corner"
            }
            lappend slacks $slack
        }
        puts [format "gate: final %s %s enable setup %.3f ns, hold %.3f ns" $corner $gate {*}$slacks]
    }
}
foreach corner $flow_corners {
    puts "corner $corner"
    report_clock_latency -corner $corner -digits 3
}
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# cells and area without fill, partitions and SRAMs
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        incr cells
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
puts [format "cells %d, cell area %.0f um2" $cells $cell_area]
