set side $::env(CHECK_SIDE)
set mode $::env(CHECK_MODE)
if {$side eq "flat"} {
    source checks/flat.tcl
} else {
    # the top's own database, with each partition as its timing view
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set corner $::env(CHECK_CORNER)
    source flow/harebell_trk/settings.tcl
    set_thread_count $thread_count
    lassign [dict get $corner_conditions $corner] cell_condition sram_condition
    read_liberty $platform/lib/sg13g2_stdcell_${corner}_$cell_condition.lib
    foreach macro $macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}_$sram_condition.lib
    }
    read_liberty $::env(CHECK_PARTITION_VIEW)
    read_db $::env(CHECK_TOP_DB)
    read_spef $::env(CHECK_TOP_SPEF)
    set partitions [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $partition ? [$inst getName] : [continue]}
    }]
}
set boundary [get_pins [lmap copy $partitions {string cat $copy /*}]]

set ::clock_tree_built 1
read_sdc constraints/harebell_trk/$mode.sdc
set_propagated_clock [all_clocks]

set name ${side}_${mode}_$corner
set reports $::env(CHECK_REPORTS)
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/${name}_hold.rpt

proc worst_endpoint {delay} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return none
    }
    get_full_name [[lindex $ends 0] pin]
}

# the worst path through the partitions' pins, which both sides can see
proc worst_through {delay pins} {
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return [list NaN none]
    }
    set end [lindex $ends 0]
    list [format %.4f [sta::time_sta_ui [$end slack]]] [get_full_name [$end pin]]
}

proc total_negative {delay} {
    set total 0.0
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + min(0.0, [sta::time_sta_ui [$end slack]])}]
    }
    return $total
}

# scan_en is timed in capture mode alone: its worst setup and hold at the regional
# gates' test enables, and at every scan enable and test enable
proc worst_from_scan_enable {delay pins} {
    if {![llength $pins]} {
        return [list NaN none]
    }
    set ends [find_timing_paths -path_delay $delay -from [get_ports scan_en] -to $pins \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return [list NaN none]
    }
    set end [lindex $ends 0]
    list [format %.4f [sta::time_sta_ui [$end slack]]] [get_full_name [$end pin]]
}

set scan_enable {}
if {$mode eq "capture"} {
    set regional [get_pins -quiet {u_clock_gate*.u_icg/SCE}]
    set enables [get_pins -quiet -hierarchical */SCE]
    if {$side eq "views"} {
        set enables [concat $enables [get_pins -quiet [lmap copy $partitions {string cat $copy /scan_en}]]]
    }
    foreach pins [list $regional $enables] {
        lappend scan_enable {*}[worst_from_scan_enable max $pins] {*}[worst_from_scan_enable min $pins]
    }
    report_checks -path_delay min_max -from [get_ports scan_en] -to $regional -format full_clock_expanded \
        -digits 3 > $reports/${name}_scan_enable.rpt
}

set out [open $::env(CHECK_OUT) w]
puts $out [join [list $side $mode $corner \
    [format %.4f [worst_slack -max]] [format %.4f [total_negative max]] [worst_endpoint max] \
    [format %.4f [worst_slack -min]] [format %.4f [total_negative min]] [worst_endpoint min] \
    {*}[worst_through max $boundary] {*}[worst_through min $boundary] {*}$scan_enable] \t]
close $out
