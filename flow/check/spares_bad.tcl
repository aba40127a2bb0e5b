set kind $::env(BAD_KIND)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc stop {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

proc output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the listed clusters that the database holds, the middle one taken
set clusters {}
set in [open $::env(CHECK_LIST)]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "cluster" && [$block findInst [lindex $fields 1]_gate0] ne "NULL"} {
        lappend clusters [lrange $fields 1 3]
    }
}
close $in
if {![llength $clusters]} {
    stop "no listed cluster in $::env(CHECK_DB)"
}
lassign [lindex $clusters [expr {[llength $clusters] / 2}]] cluster grid_x grid_y
set dbu [$block getDbUnitsPerMicron]
set grid_x [expr {round($grid_x * $dbu)}]
set grid_y [expr {round($grid_y * $dbu)}]

# logic inputs outside the spares, nearest to the cluster first
proc functional_inputs {count} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]] || [$master isBlock] ||
            ![regexp {^sg13g2_(nand|nor|and|or|a2|o2|xor|xnor|mux)} [$master getName]]} continue
        set box [$inst getBBox]
        lappend found [list $inst [expr {abs([$box xMin] - $::grid_x) + abs([$box yMin] - $::grid_y)}]]
    }
    set pins {}
    foreach pair [lsort -integer -index 1 $found] {
        foreach iterm [[lindex $pair 0] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
                break
            }
        }
        if {[llength $pins] == $count} break
    }
    return $pins
}

# The database refuses a new connection to a dont_touch instance or net, so
# the attribute is lifted for the change and set again after it.
proc touch {objects script} {
    set kept [lmap object $objects {expr {[$object isDoNotTouch] ? $object : [continue]}}]
    foreach object $kept {
        $object setDoNotTouch 0
    }
    uplevel 1 $script
    foreach object $kept {
        $object setDoNotTouch 1
    }
}

proc move_to {iterm net} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $net
    return $name
}

switch -- $kind {
    missing {
        # The scan path is closed over each flop first, so that only the
        # cluster is missing and the chains still trace.
        set cells [lmap role {flop0 flop1} {$block findInst ${cluster}_$role}]
        foreach flop $cells {
            set before [[$flop findITerm SCD] getNet]
            set after [[$flop findITerm Q] getNet]
            if {$after eq "NULL"} continue
            foreach iterm [$after getITerms] {
                if {[$iterm getInst] ne $flop} {
                    move_to $iterm $before
                }
            }
            foreach bterm [$after getBTerms] {
                $bterm disconnect
                $bterm connect $before
            }
        }

        # the cluster and the tree builder's buffers behind its gate
        set cells [lmap inst [$block getInsts] {expr {[string match ${cluster}_* [$inst getName]] ? $inst : [continue]}}]
        set gate [$block findInst ${cluster}_gate0]
        set clock_nets [list [[$gate findITerm GCLK] getNet]]
        for {set index 0} {$index < [llength $clock_nets]} {incr index} {
            set net [lindex $clock_nets $index]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] && $inst ni $cells} {
                    lappend cells $inst
                    lappend clock_nets [[output $inst] getNet]
                }
            }
        }
        set nets {}
        foreach inst $cells {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                    dict set nets [$iterm getNet] 1
                }
            }
        }
        foreach inst $cells {
            $inst setDoNotTouch 0
        }
        foreach net [dict keys $nets] {
            $net setDoNotTouch 0
        }
        foreach inst $cells {
            odb::dbInst_destroy $inst
        }
        set destroyed 0
        foreach net [dict keys $nets] {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
                incr destroyed
            }
        }
        puts "spares_bad: removed $cluster, [llength $cells] instances and $destroyed nets"
    }
    output {
        set spare [$block findInst ${cluster}_nand0]
        set net [[output $spare] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block ${cluster}_nand0_out]
            touch [list $spare] {
                [output $spare] connect $net
            }
        }
        touch [list $net] {
            set pin [move_to [lindex [functional_inputs 1] 0] $net]
        }
        puts "spares_bad: ${cluster}_nand0 drives $pin"
    }
    tie {
        set most -1
        foreach role {tiehi0 tiehi1 tielo0 tielo1} {
            set inst [$block findInst ${cluster}_$role]
            set net [[output $inst] getNet]
            set count [expr {$net eq "NULL" ? 0 : [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]}]
            if {$count > $most} {
                set most $count
                set tie $inst
            }
        }
        set net [[output $tie] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$tie getName]_out]
            touch [list $tie] {
                [output $tie] connect $net
            }
        }
        touch [list $net] {
            set moved [lmap iterm [functional_inputs [expr {max(1, 9 - $most)}]] {move_to $iterm $net}]
        }
        puts "spares_bad: [$tie getName] drives [expr {$most + [llength $moved]}] loads, [join $moved ", "] among them"
    }
    default {
        stop "no such fault: $kind"
    }
}
write_db $::env(BAD_DB)
