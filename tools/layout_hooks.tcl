# laypnr's hold repair pads ends that already meet the margin unless
# -hold_missed_only is given. On a routed database that padding moved
# functional paths of the top by 0.3 ns for no miss in shift mode.
set eco_hold_options {-hold_missed_only}

# laypnr's own options of clock_tree_synthesis: a bound on skew, the slew aim
# at the flops where a level sets one, and for a tree of buffers alone
# -no_inverters, which drew 0.17 mW less in the partition at the workload
proc tree_options {kind} {
    set options [list -max_skew $::cts_max_skew]
    if {[info exists ::cts_max_slew]} {
        lappend options -max_slew $::cts_max_slew
    }
    if {$kind eq "buffers"} {
        lappend options -no_inverters
    }
    return $options
}
