source flow/common/setup.tcl
load_stage 10_eco

set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]
set chains [expr {[llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] $partition]] * $partition_chains}]
set failures 0

proc verdict {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc single_input {inst} {
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}

# the root mux behind a clock pin, through the tree's buffers and the gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq ""} {
            return ""
        }
        set inst [$source getInst]
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set input [single_input $inst]
        if {$input eq ""} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return ""
}

# whether a net is test_mode's, through buffers
proc from_test_mode {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "test_mode"} {
                return 1
            }
        }
        set source [driver $net]
        if {$source eq ""} {
            return 0
        }
        set input [single_input [$source getInst]]
        if {$input eq ""} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# The next element of a chain on a net, through buffers and inverter pairs that
# repair may have added and the AND with test_mode at a scan output: a scan
# flop's SCD, a lockup latch, a partition's scan input or a scan output port.
proc next_links {net inversions} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master in $::scan_masters && $pin eq "SCD"} {
            lappend found [list flop $inst $inversions]
        } elseif {$master eq $::lockup_cell && $pin eq "D"} {
            lappend found [list lockup $inst $inversions]
        } elseif {$master eq $::partition && [string match scan_in* $pin]} {
            lappend found [list partition $iterm $inversions]
        } elseif {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
            if {[from_test_mode [[$inst findITerm B] getNet]]} {
                lappend found {*}[next_links [[$inst findITerm X] getNet] $inversions]
            }
        } elseif {$master ni $::scan_masters && $master ne $::lockup_cell && $master ne $::partition &&
                  [single_input $inst] ne "" && [llength [$inst getITerms]] <= 4} {
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal]} {
                    set output [$pin getNet]
                }
            }
            if {$output ne "" && $output ne "NULL"} {
                set inverting [regexp {_inv_} $master]
                lappend found {*}[next_links $output [expr {$inversions + $inverting}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    return $found
}

# An optional fault for the bad case: chain 3's first top flop takes the
# partition's scan output straight, past its lockup latch.
if {[info exists ::env(CHAIN_FAULT)]} {
    set latch [$block findInst scan_lockup_3]
    set flop ""
    foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set flop $iterm
        }
    }
    set bypass [[$latch findITerm D] getNet]
    $flop disconnect
    $flop connect $bypass
    puts "chains: fault planted, [[$flop getInst] getName] takes [$bypass getName] past scan_lockup_3"
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set flops 0
    set lockups 0
    set partitions {}
    set domain input
    set last ""
    set problems {}
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        set links [next_links $net $inversions]
        if {[llength $links] != 1} {
            lappend problems "[llength $links] ways on from [$net getName]"
            break
        }
        lassign [lindex $links 0] kind object inversions
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {$kind eq "partition"} {
            set inst [$object getInst]
            set local [string map {scan_in scan_out} [[$object getMTerm] getName]]
            lappend partitions "[$inst getName]/[[$object getMTerm] getName]"
            set domain [$inst getName]
            set last ""
            set net [[$inst findITerm $local] getNet]
            continue
        }
        set root [clock_root [$object findITerm [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]]]
        if {$kind eq "lockup"} {
            incr lockups
            if {$last ne "" && [regexp {_sync\.stage1} [$last getName]]} {
                lappend problems "[$last getName] feeds a lockup latch"
            }
            set domain lockup
        } else {
            if {$domain ne "lockup" && $domain ne "input" && $domain ne $root} {
                lappend problems "[$object getName] on [$root] follows $domain with no lockup latch"
            }
            if {$last ne "" && [regexp {_sync\.stage1} [$last getName]] &&
                [string map {stage1 stage2} [$last getName]] ne [$object getName]} {
                lappend problems "[$last getName] feeds [$object getName]"
            }
            set domain $root
            set last $object
            incr flops
        }
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "[$object getName] drives nothing"
            break
        }
    }
    if {$last ne "" && [regexp {_sync\.stage1} [$last getName]]} {
        lappend problems "the chain ends on [$last getName]"
    }
    if {$inversions % 2} {
        lappend problems "$inversions inversions"
    }
    set expected "[lindex [lsort [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $partition ? [$inst getName] : [continue]}}]] [expr {$chain / $partition_chains}]]/scan_in\[[expr {$chain % $partition_chains}]\]"
    if {$partitions ne [list $expected]} {
        lappend problems "passes [expr {[llength $partitions] ? $partitions : "no partition"}], not $expected"
    }
    if {$end ne "scan_out\[$chain\]"} {
        lappend problems "ends at [expr {$end eq "" ? "no port" : $end}]"
    }
    verdict [expr {![llength $problems]}] "chain $chain" \
        "scan_in\[$chain\] through [join $partitions], $flops top flops, $lockups lockup latches, to $end[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"
}
exit [expr {$failures > 0}]
