source flow/common/setup.tcl
foreach script $level_scripts {
    source $script
}

# The slack of every macro's read path (through its read data to the register
# beside it) and of its enable pins, in functional mode at the slow corner on
# the routed database's extracted wires. At the top the ring's bypass is also
# read in capture mode, on the routed database before repair and after it.
set stage $::env(MACRO_STAGE)
set parasitics $::env(MACRO_PARASITICS)
set out [open $::env(MACRO_OUT) w]
puts $out "level\tmode\tstage\tcorner\tpath\tmacro\tcheck\tslack_ns\tendpoint"

proc worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        return [list {} {}]
    }
    set path [lindex $paths 0]
    return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

proc record {out mode corner kind macro check args} {
    lassign [worst {*}$args] slack endpoint
    if {$slack eq ""} {
        stop "no $kind path of $macro in $mode mode"
    }
    puts $out [join [list $::design $mode $::stage $corner $kind $macro $check $slack $endpoint] \t]
}

load_stage $stage
foreach corner $flow_corners {
    read_spef -corner $corner $build/${parasitics}_$corner.spef
}
set ::clock_tree_built 1

read_constraints func
set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
if {![llength $macros]} {
    stop "no macro in the design"
}
foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
    record $out func slow read $macro setup -path_delay max -corner slow -through [get_pins $macro/A_DOUT*]
    foreach {port pins} {A {A_MEN A_REN A_WEN} B {B_MEN B_WEN}} {
        set enables [get_pins -quiet [lmap pin $pins {expr {"$macro/$pin"}}]]
        if {[llength $enables]} {
            record $out func slow "enable $port" $macro setup -path_delay max -corner slow -to $enables
        }
    }
}

if {[info exists ::env(MACRO_BYPASS)] && $::env(MACRO_BYPASS)} {
    read_constraints capture
    set from [get_cells {u_capture.ring_write_*}]
    set to [get_pins {u_ring_reader.ring_word_q*/D}]
    foreach corner $flow_corners {
        record $out capture $corner bypass u_ring.u_macro setup -path_delay max -corner $corner -from $from -to $to
        record $out capture $corner bypass u_ring.u_macro hold -path_delay min -corner $corner -from $from -to $to
    }
    report_checks -path_delay min -corner fast -from $from -to $to -format full_clock_expanded -digits 3 \
        > $::env(MACRO_OUT).bypass.rpt
}
close $out
