set level $::env(HANDOFF_LEVEL)
set build $::env(BUILD_DIR)
set corner $::env(HANDOFF_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$level/settings.tcl
set_thread_count $thread_count

proc stop {message} {
    puts "HANDOFF-ERROR: $message"
    exit 1
}

if {$flat && $level eq "harebell_trk"} {
    # the top's netlist with the partition's under each copy, as the own checks
    # link them, and the wires of both levels at this corner
    set ::env(CHECK_CORNER) $corner
    set ::env(CHECK_TOP_NETLIST) $build/10_eco.v
    set ::env(CHECK_TOP_SPEF) $build/views/${level}_$corner.spef
    set ::env(CHECK_PARTITION_NETLIST) $partition_build/10_eco.v
    set ::env(CHECK_PARTITION_SPEF) $partition_build/views/${partition}_$corner.spef
    source checks/flat.tcl
} else {
    # this corner's cells and SRAMs, and the partition's view in the top
    lassign [dict get $corner_conditions $corner] cell_condition sram_condition
    read_liberty $platform/lib/sg13g2_stdcell_${corner}_$cell_condition.lib
    foreach macro $macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}_$sram_condition.lib
    }
    if {$level eq "harebell_trk"} {
        read_liberty $abstract_dir/${partition}_$corner.lib
    }
    read_db $build/10_eco.odb
    read_spef $build/views/${level}_$corner.spef
}

# A name in the constraints that matches nothing is only a warning to the timer,
# so the text of the read is searched for it.
proc read_mode {mode {file ""}} {
    if {$file eq ""} {
        set file constraints/$::level/$mode.sdc
    }
    set ::clock_tree_built 1
    utl::teeStringBegin
    read_sdc $file
    set text [utl::teeStringEnd]
    if {[regexp -line {^.*not found.*$} $text line]} {
        stop "$file: $line"
    }
    set_propagated_clock [all_clocks]
}
