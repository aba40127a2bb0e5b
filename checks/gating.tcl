source checks/flat.tcl

# spare lists of both levels and the RTL's register bits
proc read_spare_flops {path} {
    if {![file readable $path]} {
        error "the spare list $path is missing, so the flops can't be classed"
    }
    set fields {region 6 excluded 6 cluster 5 cell 4}
    set flops {}
    set in [open $path]
    set number 0
    while {[gets $in line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} continue
        set record [split $line \t]
        set kind [lindex $record 0]
        if {![dict exists $fields $kind] || [llength $record] != [dict get $fields $kind]} {
            close $in
            error "$path line $number is not a spare record"
        }
        if {$kind eq "cell" && [regexp {^spare_r\d+_c\d+_flop\d+$} [lindex $record 1]]} {
            dict set flops [lindex $record 1] 1
        }
    }
    close $in
    return $flops
}

proc faults {found} {
    set count [llength $found]
    return "$count fault[expr {$count > 1 ? "s" : ""}], first [join [lrange $found 0 3] {; }]"
}

proc read_registers {path} {
    if {![file readable $path]} {
        error "the RTL's register list $path is missing, so the flops can't be classed"
    }
    set in [open $path]
    set registers {}
    foreach bit [split [read $in] \n] {
        if {$bit ne ""} {
            dict set registers $bit 1
        }
    }
    close $in
    return $registers
}

if {[catch {
    set top_spares [read_spare_flops $::env(CHECK_SPARES)]
    set partition_spares [read_spare_flops $::env(CHECK_PARTITION_SPARES)]
    set registers [read_registers $::env(CHECK_REGISTERS)]
} message]} {
    puts "FAIL spare_class: $message"
    exit 1
}

# the cell or port behind a net through buffers and inverters, and whether it
# arrives inverted
proc source_of {net} {
    set inverted 0
    while 1 {
        if {$net eq "NULL"} {
            return [list open $inverted]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list "port [lmap port [$net getBTerms] {$port getName}]" $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
            }
            sg13g2_buf_* - sg13g2_dlygate* {}
            default {
                return [list $master $inverted]
            }
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A spare flop's own gate takes GATE and SCE from scan_en, so it opens in shift
# alone, and its clock comes from the level's cclk tree.
proc spare_gate_fault {gate root} {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
        return "its nearest gate [$gate getName] is a [[$gate getMaster] getName]"
    }
    foreach pin {GATE SCE} {
        lassign [source_of [[$gate findITerm $pin] getNet]] source inverted
        if {$source ne "port scan_en" || $inverted} {
            return "$pin of [$gate getName] comes from $source, inverted $inverted, not scan_en"
        }
    }
    if {$root ne "port cclk"} {
        return "[$gate getName] is clocked from $root, not the cclk tree"
    }
    return ""
}

set block [ord::get_db_block]
set flops 0
set gated 0
set top_flops 0
set top_gated 0
set regional {}
set strays {}
set class_faults {}
set register_flops 0
set spares {}
set spares_gated 0
set top_spares_gated 0
set spare_gates {}
set spare_faults {}
set other_gates {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    incr flops
    lassign [clock_path [$inst findITerm CLK]] gates root
    if {[llength $gates]} {
        incr gated
    }

    # each flop an RTL register bit or a listed spare
    set name [string map {\\ {}} [$inst getName]]
    set copy [expr {[is_top_level $inst] ? "" : [lindex [split $name /] 0]}]
    set leaf [lindex [split $name /] end]
    if {[regexp {^spare_r\d+_c\d+_flop\d+$} $leaf]} {
        set listed [expr {$copy eq "" ? $top_spares : $partition_spares}]
        if {![dict exists $listed $leaf]} {
            lappend class_faults "$name is named like a spare but not in the [expr {$copy eq "" ? "top's" : "partition's"}] spare list"
        } else {
            dict set spares $name $copy
            incr spares_gated [expr {[llength $gates] > 0}]
            incr top_spares_gated [expr {$copy eq "" && [llength $gates] > 0}]
            set own_gates [expr {$copy eq "" ? 1 : 2}]
            set fault [expr {[llength $gates] ? [spare_gate_fault [lindex $gates 0] $root] : "no gate ($root)"}]
            if {$fault eq "" && [llength $gates] != $own_gates} {
                set fault "behind [llength $gates] gates, not its own gate[expr {$copy eq "" ? "" : " and the regional gate"}]"
            }
            if {$fault eq ""} {
                dict set spare_gates [[lindex $gates 0] getName] 1
            } else {
                lappend spare_faults "$name: $fault"
            }
        }
    } else {
        regsub {\$_DFFE?_[PN][PN][01][PN]?_$} $name {} bit
        if {[dict exists $registers [string map {/ .} $bit]]} {
            incr register_flops
        } else {
            lappend class_faults "$name is in neither the RTL nor the spare list"
        }
        if {[llength $gates]} {
            dict lappend other_gates [[lindex $gates 0] getName] $name
        }
    }

    if {[is_top_level $inst]} {
        incr top_flops
        incr top_gated [expr {[llength $gates] > 0}]
        continue
    }

    # a partition flop, behind exactly one gate of the top
    set top_gates [lmap gate $gates {expr {[is_top_level $gate] ? [$gate getName] : [continue]}}]
    if {[llength $top_gates] == 1 && ![dict exists $regional $copy]} {
        dict set regional $copy [lindex $top_gates 0]
    }
    if {[llength $top_gates] != 1 || [lindex $top_gates 0] ne [dict get $regional $copy]} {
        dict lappend strays $copy "[$inst getName] ($root, gates of the top: $top_gates)"
    }
}

set failures 0

# listed spares that the netlist lacks
foreach leaf [dict keys $top_spares] {
    if {![dict exists $spares $leaf]} {
        lappend class_faults "$leaf is a listed spare flop that the netlist lacks"
    }
}
foreach copy $partitions {
    foreach leaf [dict keys $partition_spares] {
        if {![dict exists $spares $copy/$leaf]} {
            lappend class_faults "$copy/$leaf is a listed spare flop that the netlist lacks"
        }
    }
}
set spare_count [dict size $spares]
if {[llength $class_faults]} {
    puts "FAIL spare_class: [faults $class_faults]"
    incr failures
} else {
    puts "PASS spare_class: $register_flops flops are RTL register bits and $spare_count are spares of the flow's lists"
}

# spare gates serve spare flops alone, since they open on scan_en alone
foreach gate [dict keys $spare_gates] {
    if {[dict exists $other_gates $gate]} {
        lappend spare_faults "$gate also clocks [lindex [dict get $other_gates $gate] 0]"
    }
}
if {[llength $spare_faults]} {
    puts "FAIL spare_gating: [faults $spare_faults]"
    incr failures
} else {
    puts "PASS spare_gating: $spare_count spare flops behind [dict size $spare_gates] spare gates, counted as gated\
        because each gate opens on scan_en alone and takes its clock from the cclk tree"
}

if {[llength $partitions] != 4} {
    puts "FAIL regional_gate: [llength $partitions] partitions in the top's netlist, not 4"
    incr failures
}
foreach copy $partitions {
    set gate [expr {[dict exists $regional $copy] ? [dict get $regional $copy] : "none"}]
    set count [expr {[dict exists $strays $copy] ? [llength [dict get $strays $copy]] : 0}]
    set others [lmap {other name} $regional {expr {$other ne $copy && $name eq $gate ? $other : [continue]}}]
    set copy_spares [llength [lmap {name owner} $spares {expr {$owner eq $copy ? $name : [continue]}}]]
    if {$gate ne "none" && $count == 0 && ![llength $others]} {
        puts "PASS regional_gate $copy: every flop behind $gate, $copy_spares of them spares behind their own gates"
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
puts [format "%s gating_share: %.1f %% (%d of %d flops behind a clock gate, %d of them spares), limit %.0f %%" \
    $verdict $share $gated $flops $spares_gated $gating_share_pct]
if {$verdict eq "FAIL"} {
    incr failures
}
set top_share [expr {$top_flops ? 100.0 * $top_gated / $top_flops : 0}]
set verdict [expr {$top_share >= $top_share_pct ? "PASS" : "FAIL"}]
puts [format "%s top_gating_share: %.1f %% (%d of the top's %d flops behind a clock gate, %d of them spares), limit %.0f %%" \
    $verdict $top_share $top_gated $top_flops $top_spares_gated $top_share_pct]
if {$verdict eq "FAIL"} {
    incr failures
}
exit [expr {$failures > 0}]
