set flat 1
source flow/handoff/load.tcl
set mode $::env(HANDOFF_MODE)
read_mode $mode

# Latencies are taken without the 5 % derates, as the own clock checks take
# them, so that both give the same figures.
unset_timing_derate

set out [open $::env(HANDOFF_OUT) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {$clock ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
        stop "$clock reaches no flop or SRAM in $mode mode"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + [lindex $arrival 0]}]
    }
    lassign [lindex $arrivals 0] shortest shortest_pin
    lassign [lindex $arrivals end] longest longest_pin
    puts $out [join [list $level $mode $corner $clock [llength $arrivals] \
        [format %.4f $shortest] [format %.4f $longest] [format %.4f [expr {$total / [llength $arrivals]}]] \
        $shortest_pin $longest_pin] \t]
}
close $out
