# setup slack by unit, the unit being the first level of the endpoint's name
proc report_units {file} {
    set worst {}
    set failing {}
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set pin [$end pin]
        if {[$pin is_top_level_port]} {
            set unit ports
        } else {
            set path [split [get_full_name [$pin instance]] .]
            set unit [expr {[llength $path] > 1 ? [lindex $path 0] : $::design}]
            regsub {\[\d+\]$} $unit {[*]} unit
        }
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $worst $unit]} {
            dict set worst $unit [list $slack [get_full_name $pin] $pin]
            dict set failing $unit 0
        }
        if {$slack < 0} {
            dict incr failing $unit
        }
    }

    set out [open $file w]
    puts $out [format "%-28s %10s %8s  %s" unit "wns (ns)" failing "worst endpoint"]
    foreach {unit value} [lsort -stride 2 -index {1 0} -real $worst] {
        lassign $value slack endpoint
        puts $out [format "%-28s %10.3f %8d  %s" $unit $slack [dict get $failing $unit] $endpoint]
    }
    close $out
    foreach {unit value} [lsort -stride 2 -index {1 0} -real $worst] {
        report_checks -path_delay max -to [lindex $value 2] -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 3 >> $file
    }
}

# paths, units and electrical limits of a stage, its clock at each corner and its
# slack in the log
proc report_stage {stage} {
    set reports $::build/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 3 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/${stage}_hold.rpt
    report_units $reports/${stage}_units.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    set corners [expr {[info exists ::flow_corners] ? $::flow_corners : [lmap scene [sta::scenes] {$scene name}]}]
    foreach corner $corners {
        puts "corner $corner"
        report_clock_latency -corner $corner -digits 3
        report_clock_skew -corner $corner -digits 3
        report_clock_skew -hold -corner $corner -digits 3
    }
    report_wns -digits 3
    report_tns -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}
