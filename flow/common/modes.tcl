source flow/common/setup.tcl
foreach script $level_scripts {
    source $script
}

# Each repair round reads one mode, so the repaired database is read again in
# every mode at both corners, on the parasitics of the last round, and a mode
# that a later round left missing stops the flow.
set mode $::env(ECO_MODE)
set stage 10_eco
set parasitics eco/10_eco_after
if {[info exists ::env(MODES_STAGE)]} {
    set stage $::env(MODES_STAGE)
    set parasitics $::env(MODES_PARASITICS)
}
load_stage $stage
foreach corner $flow_corners {
    read_spef -corner $corner $build/${parasitics}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $mode

set missed {}
foreach corner $flow_corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts [format "modes: %s %s corner setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
        lappend missed $corner
    }
}
if {[llength $missed]} {
    report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -digits 3 \
        > $build/reports/${stage}_modes_$mode.rpt
    stop "$stage misses in $mode mode at the [join $missed { and }] corner, see $build/reports/${stage}_modes_$mode.rpt"
}
