source checks/flat.tcl

set block [ord::get_db_block]
set flops 0
set gated 0
set top_flops 0
set top_gated 0
set regional {}
set strays {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    incr flops
    lassign [clock_path [$inst findITerm CLK]] gates root
    if {[llength $gates]} {
        incr gated
    }
    if {[is_top_level $inst]} {
        incr top_flops
        incr top_gated [expr {[llength $gates] > 0}]
        continue
    }

    # a partition flop, behind exactly one gate of the top
    set copy [lindex [split [$inst getName] /] 0]
    set top_gates [lmap gate $gates {expr {[is_top_level $gate] ? [$gate getName] : [continue]}}]
    if {[llength $top_gates] == 1 && ![dict exists $regional $copy]} {
        dict set regional $copy [lindex $top_gates 0]
    }
    if {[llength $top_gates] != 1 || [lindex $top_gates 0] ne [dict get $regional $copy]} {
        dict lappend strays $copy "[$inst getName] ($root, gates of the top: $top_gates)"
    }
}

set failures 0
if {[llength $partitions] != 4} {
    puts "FAIL regional_gate: [llength $partitions] partitions in the top's netlist, not 4"
    incr failures
}
foreach copy $partitions {
    set gate [expr {[dict exists $regional $copy] ? [dict get $regional $copy] : "none"}]
    set count [expr {[dict exists $strays $copy] ? [llength [dict get $strays $copy]] : 0}]
    set others [lmap {other name} $regional {expr {$other ne $copy && $name eq $gate ? $other : [continue]}}]
    if {$gate ne "none" && $count == 0 && ![llength $others]} {
        puts "PASS regional_gate $copy: every flop behind $gate"
    } else {
        set first [expr {$count ? "such as [lindex [dict get $strays $copy] 0]" : ""}]
        set shared [expr {[llength $others] ? ", $gate also serves $others" : ""}]
        puts "FAIL regional_gate $copy: $count flops not behind a single gate of the top$shared $first"
        incr failures
    }
}

# release 1.1: 95 % of the block's flops and 60 % of the top's own
set gating_share_pct 95.0
set top_share_pct 60.0
set share [expr {$flops ? 100.0 * $gated / $flops : 0}]
set verdict [expr {$share >= $gating_share_pct ? "PASS" : "FAIL"}]
puts [format "%s gating_share: %.1f %% (%d of %d flops behind a clock gate), limit %.0f %%" \
    $verdict $share $gated $flops $gating_share_pct]
if {$verdict eq "FAIL"} {
    incr failures
}
set top_share [expr {$top_flops ? 100.0 * $top_gated / $top_flops : 0}]
set verdict [expr {$top_share >= $top_share_pct ? "PASS" : "FAIL"}]
puts [format "%s top_gating_share: %.1f %% (%d of the top's %d flops behind a clock gate), limit %.0f %%" \
    $verdict $top_share $top_gated $top_flops $top_share_pct]
if {$verdict eq "FAIL"} {
    incr failures
}
exit [expr {$failures > 0}]
