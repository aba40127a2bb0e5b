set flat 0
source flow/handoff/load.tcl
set mode $::env(HANDOFF_MODE)

# The written file is read back in a session of its own and must time the
# layout as the constraints it came from do.
if {[info exists ::env(HANDOFF_SDC)]} {
    read_mode $mode $::env(HANDOFF_SDC)
    set side written
} else {
    read_mode $mode
    write_sdc -digits 4 $::env(HANDOFF_OUT)
    set side source
}
set out [open $::env(HANDOFF_SLACKS) w]
puts $out [join [list $level $mode $side [format %.4f [worst_slack -max]] [format %.4f [worst_slack -min]]] \t]
close $out
