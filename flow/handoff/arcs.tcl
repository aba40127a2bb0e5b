set side $::env(HANDOFF_SIDE)
if {$side eq "model"} {
    set level $::env(HANDOFF_LEVEL)
    set corner $::env(HANDOFF_CORNER)
    proc stop {message} {
        puts "HANDOFF-ERROR: $message"
        exit 1
    }
    read_liberty $::env(HANDOFF_VIEW)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design ${level}_model
} else {
    set flat 1
    source flow/handoff/load.tcl
}

# ports whose arcs are compared
set ports {
    trk_group {
        inputs {cfg_valid cfg_data* sbus_data* res_ready}
        outputs {cfg_ready res_valid res_data* grp_idle}
        cases {scan_en 0}
    }
    harebell_trk {
        inputs {cmd_valid cmd_data* meas_ready}
        outputs {cmd_ready meas_valid meas_data*}
        cases {test_mode 0 scan_en 0}
    }
}

# The same constraints on both sides: cclk ideal at its pin, no uncertainty, the
# interface load on outputs and no delay outside the ports.
set period 8.333
create_clock -name cclk -period $period [get_ports cclk]
set_propagated_clock [all_clocks]
dict for {port value} [dict get $ports $level cases] {
    set_case_analysis $value [get_ports $port]
}
set_load 0.020 [all_outputs]
foreach pattern [dict get $ports $level inputs] {
    set_input_delay 0.0 -clock cclk [get_ports $pattern]
}
foreach pattern [dict get $ports $level outputs] {
    set_output_delay 0.0 -clock cclk [get_ports $pattern]
}

proc worst {pattern direction delay} {
    set ends [find_timing_paths -$direction [get_ports $pattern] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        stop "no $delay path $direction $pattern on the $::side side"
    }
    return [lindex $ends 0]
}

# Setup is the latest arrival at the pin before the clock edge at cclk, hold the
# earliest after it, and an output's figures are its arrivals.
proc measure {label} {
    set figures {}
    foreach pattern [dict get $::ports $::level inputs] {
        set end [worst $pattern from max]
        set setup [expr {$::period - [sta::time_sta_ui [$end slack]]}]
        lappend figures [list $pattern setup $setup [get_full_name [[$end startpoint] pin]]]
        set end [worst $pattern from min]
        lappend figures [list $pattern hold [expr {-[sta::time_sta_ui [$end slack]]}] [get_full_name [[$end startpoint] pin]]]
    }
    foreach pattern [dict get $::ports $::level outputs] {
        foreach {delay kind} {max output_max min output_min} {
            set end [worst $pattern to $delay]
            lappend figures [list $pattern $kind [sta::time_sta_ui [$end data_arrival_time]] [get_full_name [$end pin]]]
        }
    }
    foreach figure $figures {
        lassign $figure pattern kind value pin
        puts $::out [join [list $::level $::corner $::slew $label $pattern $kind [format %.4f $value] $pin] \t]
    }
}

# each transition with the derates of the level's constraints, then without
set out [open $::env(HANDOFF_OUT) w]
foreach slew $::env(HANDOFF_SLEWS) {
    set_input_transition $slew [all_inputs]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    measure ${side}_derated
    unset_timing_derate
    measure $side
}
close $out
