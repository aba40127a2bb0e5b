set level $::env(CHECK_LEVEL)
set failures 0

proc verdict {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] spares $::level $name: $detail"
    if {!$ok} {
        incr ::failures
    }
}

proc give_up {message} {
    puts "FAIL spares $::level: $message"
    exit 1
}

proc some {items {count 6}} {
    set shown [join [lrange $items 0 [expr {$count - 1}]] ", "]
    if {[llength $items] > $count} {
        append shown " and [expr {[llength $items] - $count}] more"
    }
    return $shown
}

foreach {variable what} {CHECK_DB database CHECK_LIST "list of spare cells" CHECK_PLACE_LOG "placement log"} {
    if {![file isfile $::env($variable)]} {
        give_up "the $what $::env($variable) is missing"
    }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    give_up "$::env(CHECK_DB) holds [$block getName], not $level"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# cluster contents
set roles {
    inv0 sg13g2_inv_2 inv1 sg13g2_inv_2 buf0 sg13g2_buf_4 nand0 sg13g2_nand2_2 nand1 sg13g2_nand2_2
    nor0 sg13g2_nor2_2 nor1 sg13g2_nor2_2 a21oi0 sg13g2_a21oi_1 o21ai0 sg13g2_o21ai_1 xor0 sg13g2_xor2_1
    mux0 sg13g2_mux2_1 delay0 sg13g2_dlygate4sd3_1 flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1
    gate0 sg13g2_slgcp_1 tiehi0 sg13g2_tiehi tiehi1 sg13g2_tiehi tielo0 sg13g2_tielo tielo1 sg13g2_tielo
}
set logic_roles {inv0 inv1 buf0 nand0 nand1 nor0 nor1 a21oi0 o21ai0 xor0 mux0 delay0}
set tie_roles {tiehi0 tiehi1 tielo0 tielo1}
set flop_roles {flop0 flop1}

# the flow's list
set regions {}
set channels {}
set clusters {}
set listed {}
set unparsed {}
set in [open $::env(CHECK_LIST)]
set number 0
while {[gets $in line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string match "#*" [string trimleft $line]]} continue
    set fields [split $line \t]
    set kind [lindex $fields 0]
    set ok 0
    switch -- $kind {
        region - excluded {
            lassign $fields kind name x0 y0 x1 y1
            set ok [expr {[llength $fields] == 6 && $name ne ""}]
            foreach value [list $x0 $y0 $x1 $y1] {
                set ok [expr {$ok && [string is double -strict $value]}]
            }
            set ok [expr {$ok && $x1 > $x0 && $y1 > $y0}]
            set table [expr {$kind eq "region" ? "regions" : "channels"}]
            if {$ok && ![dict exists [set $table] $name]} {
                dict set $table $name [list $x0 $y0 $x1 $y1]
            } else {
                set ok 0
            }
        }
        cluster {
            lassign $fields kind name x y region
            set ok [expr {[llength $fields] == 5 && [regexp {^spare_r\d+_c\d+$} $name] &&
                [string is double -strict $x] && [string is double -strict $y] && $region ne "" &&
                ![dict exists $clusters $name]}]
            if {$ok} {
                dict set clusters $name [list $x $y $region]
            }
        }
        cell {
            lassign $fields kind name master cluster
            set ok [expr {[llength $fields] == 4 && $name ne "" && $master ne "" && $cluster ne "" &&
                ![dict exists $listed $name]}]
            if {$ok} {
                dict set listed $name [list $master $cluster]
            }
        }
    }
    if {!$ok} {
        lappend unparsed "line $number: [string range $line 0 79]"
    }
}
close $in
verdict [expr {![llength $unparsed]}] list \
    "[dict size $regions] regions, [dict size $channels] excluded channels, [dict size $clusters] clusters, [dict size $listed] cells in $::env(CHECK_LIST)[expr {[llength $unparsed] ? ", [llength $unparsed] records not understood: [some $unparsed 3]" : ""}]"
if {![dict size $clusters] || ![dict size $regions]} {
    give_up "the list gives [dict size $clusters] clusters and [dict size $regions] regions"
}

proc spare {cluster role} {
    set inst [$::block findInst ${cluster}_$role]
    expr {$inst eq "NULL" ? "" : $inst}
}

proc physical {inst} {
    expr {[[$inst getMaster] getType] in {CORE_ANTENNACELL CORE_SPACER CORE_WELLTAP ENDCAP}}
}

proc inputs {inst} {
    lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ![physical [$iterm getInst]] ? $iterm : [continue]}}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# buffers, inverters and delay cells that repair and the tree builder add
proc follower {inst} {
    expr {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]] &&
        ![string match spare_* [$inst getName]]}
}

proc inverting {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

# back from an input pin through followers to a port, with the inversions
proc port_behind {iterm} {
    set net [$iterm getNet]
    set inversions 0
    set cells 0
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list [[lindex $bterms 0] getName] $inversions $cells]
        }
        set source [driver $net]
        if {$source eq "" || ![follower [$source getInst]]} {
            return [list "" $inversions $cells]
        }
        incr inversions [inverting [$source getInst]]
        incr cells
        set net [[lindex [inputs [$source getInst]] 0] getNet]
    }
    return [list "" $inversions $cells]
}

# cluster members, master, place and status
set members {}
foreach cluster [dict keys $clusters] {
    foreach role [dict keys $roles] {
        dict set members ${cluster}_$role $cluster
    }
}
set limit_near 30.0
set problems {}
set complete {}
set area 0.0
set farthest 0.0
set statuses {}
set cell_count 0
dict for {cluster place} $clusters {
    lassign $place grid_x grid_y region
    set own {}
    if {![dict exists $regions $region]} {
        lappend own "region $region is not listed"
    } else {
        lassign [dict get $regions $region] x0 y0 x1 y1
        if {$grid_x < $x0 || $grid_x > $x1 || $grid_y < $y0 || $grid_y > $y1} {
            lappend own "grid point outside $region"
        }
    }
    set absent {}
    set unlisted {}
    dict for {role master} $roles {
        set name ${cluster}_$role
        if {![dict exists $listed $name]} {
            lappend unlisted $role
        } elseif {[dict get $listed $name] ne [list $master $cluster]} {
            lappend own "$role listed as [dict get $listed $name]"
        }
        set inst [spare $cluster $role]
        if {$inst eq ""} {
            lappend absent $role
            continue
        }
        incr cell_count
        if {[[$inst getMaster] getName] ne $master} {
            lappend own "$role is [[$inst getMaster] getName]"
        }
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
        dict incr statuses [$inst getPlacementStatus]
        if {![$inst isPlaced]} {
            lappend own "$role not placed"
            continue
        }
        set box [$inst getBBox]
        set reach 0.0
        foreach x [list [$box xMin] [$box xMax]] {
            foreach y [list [$box yMin] [$box yMax]] {
                set reach [expr {max($reach, hypot($x / $dbu - $grid_x, $y / $dbu - $grid_y))}]
            }
        }
        set farthest [expr {max($farthest, $reach)}]
        if {$reach > $limit_near} {
            lappend own [format "%s %.1f um from the grid point" $role $reach]
        }
    }
    if {[llength $unlisted]} {
        lappend own "[expr {[llength $unlisted] == [dict size $roles] ? "no cell" : [join $unlisted " "]}] in the list"
    }
    if {[llength $absent] == [dict size $roles]} {
        lappend own "all 19 cells absent"
    } elseif {[llength $absent]} {
        lappend own "absent: [join $absent " "]"
    }
    if {[llength $own]} {
        lappend problems "$cluster ([join $own "; "])"
    } else {
        lappend complete $cluster
    }
}
dict for {name record} $listed {
    if {![dict exists $members $name]} {
        lappend problems "$name listed in [lindex $record 1], which is no cluster of 19 roles"
    }
}
set strays {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $members [$inst getName]]} {
        lappend strays [$inst getName]
    }
}
if {[llength $strays]} {
    lappend problems "[llength $strays] spare_ instances outside the listed clusters: [some $strays 4]"
}

# the flow's own count, from the placement log
set place_note "no spares line in $::env(CHECK_PLACE_LOG)"
set in [open $::env(CHECK_PLACE_LOG)]
set text [read $in]
close $in
if {[regexp {spares: ([0-9,]+) clusters, ([0-9,]+) cells, ([0-9.,]+) um2} $text -> logged_clusters logged_cells logged_area]} {
    lassign [lmap value [list $logged_clusters $logged_cells $logged_area] {string map {, ""} $value}] logged_clusters logged_cells logged_area
    set place_note "placement log $logged_clusters clusters, $logged_cells cells, $logged_area um2"
    if {$logged_clusters != [dict size $clusters] || $logged_cells != [dict size $listed]} {
        lappend problems "the list has [dict size $clusters] clusters and [dict size $listed] cells, the placement log $logged_clusters and $logged_cells"
    }
    set decimals [expr {[string first . $logged_area] < 0 ? 0 : [string length $logged_area] - [string first . $logged_area] - 1}]
    if {abs($logged_area - $area) > 0.5 * pow(10.0, -$decimals) + 1e-6} {
        lappend problems [format "the placement log gives %s um2, the database %.3f um2" $logged_area $area]
    }
} else {
    lappend problems $place_note
}
set status_text [join [lmap {status count} $statuses {expr {"$count $status"}}] ", "]
if {$status_text eq ""} {
    set status_text "none placed"
}
verdict [expr {![llength $problems] && [llength $complete]}] clusters \
    [format "%d of %d clusters complete, %d cells, %.3f um2 in the database (%s); every cell within %.1f um of its grid point, limit %.0f um; %s; %s%s" \
        [llength $complete] [dict size $clusters] $cell_count $area $place_note $farthest $limit_near $status_text \
        [expr {[llength $strays] ? "[llength $strays] other spare_ instances" : "no other spare_ instance"}] \
        [expr {[llength $problems] ? "; [some $problems]" : ""}]]

# ties: at most 8 loads each, all in the tie's own cluster
set limit_loads 8
set ties 0
set most_loads 0
set problems {}
foreach cluster [dict keys $clusters] {
    foreach role $tie_roles {
        set inst [spare $cluster $role]
        if {$inst eq ""} continue
        incr ties
        set net [[output $inst] getNet]
        if {$net eq "NULL"} continue
        set pins [loads $net]
        set most_loads [expr {max($most_loads, [llength $pins])}]
        if {[llength $pins] > $limit_loads} {
            lappend problems "${cluster}_$role drives [llength $pins] loads"
        }
        foreach iterm $pins {
            set name [[$iterm getInst] getName]
            if {![dict exists $members $name] || [dict get $members $name] ne $cluster} {
                lappend problems "${cluster}_$role drives [pin_name $iterm]"
            }
        }
        foreach bterm [$net getBTerms] {
            lappend problems "${cluster}_$role drives port [$bterm getName]"
        }
    }
}
verdict [expr {![llength $problems] && $ties > 0}] ties \
    "$ties ties, at most $most_loads loads on one, limit $limit_loads, each load in its own cluster[expr {[llength $problems] ? "; [some $problems]" : ""}]"

# inputs tied, and the scan enables from scan_en
proc tie_level {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return open
    }
    set source [driver $net]
    if {$source eq "" || [llength [$net getBTerms]]} {
        return other
    }
    switch -- [[[$source getInst] getMaster] getName] {
        sg13g2_tiehi {return high}
        sg13g2_tielo {return low}
    }
    return other
}

set problems {}
set tied 0
set data_levels {}
set enables 0
set deepest 0
foreach cluster [dict keys $clusters] {
    set wanted {}
    foreach role $logic_roles {
        set inst [spare $cluster $role]
        if {$inst ne ""} {
            foreach iterm [inputs $inst] {
                lappend wanted $iterm {high low}
            }
        }
    }
    foreach role $flop_roles {
        set flop [spare $cluster $role]
        if {$flop ne ""} {
            lappend wanted [$flop findITerm RESET_B] high [$flop findITerm D] {high low}
        }
    }
    foreach {iterm allowed} $wanted {
        set found [tie_level $iterm]
        if {$found ni $allowed} {
            lappend problems "[pin_name $iterm] [expr {$found eq "open" ? "open" : "on [[$iterm getNet] getName]"}]"
            continue
        }
        incr tied
        if {[[$iterm getMTerm] getName] eq "D"} {
            dict incr data_levels $found
        }
    }
    foreach {role pin} {gate0 GATE gate0 SCE flop0 SCE flop1 SCE} {
        set inst [spare $cluster $role]
        if {$inst eq ""} continue
        incr enables
        lassign [port_behind [$inst findITerm $pin]] port inversions cells
        set deepest [expr {max($deepest, $cells)}]
        if {$port ne "scan_en" || $inversions % 2} {
            lappend problems "${cluster}_$role/$pin [expr {$port eq "" ? "not from a port" : "from $port"}] through $cells cells, $inversions inversions"
        }
    }
}
verdict [expr {![llength $problems] && $tied > 0 && $enables > 0}] inputs \
    "$tied inputs tied (logic and delay inputs, resets high, data inputs [expr {[dict size $data_levels] ? [join [lmap {value count} $data_levels {expr {"$count $value"}}] ", "] : "none"}]), $enables gate enables and scan enables from scan_en through at most $deepest buffers and inverters[expr {[llength $problems] ? "; [some $problems]" : ""}]"

# outputs: the logic unloaded, the flops on the scan path alone
proc link_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_sdfrbpq?_\d+$} [$master getName]]} {
        return [expr {$pin eq "SCD" ? "flop" : ""}]
    }
    if {[regexp {^sg13g2_dl[hl]rq?_\d+$} [$master getName]]} {
        return [expr {$pin eq "D" ? "lockup" : ""}]
    }
    if {[$master isBlock]} {
        return [expr {[string match scan_in* $pin] ? "partition" : ""}]
    }
    if {[string match scan_out_gate_* [$inst getName]]} {
        return [expr {$pin eq "A" ? "through" : ""}]
    }
    if {[follower $inst]} {
        return through
    }
    return ""
}

# the chain elements that a net reaches, through followers and the end gate
proc next_links {net inversions} {
    set found {}
    foreach iterm [loads $net] {
        set kind [link_kind $iterm]
        if {$kind eq "through"} {
            set inst [$iterm getInst]
            set next [[output $inst] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[next_links $next [expr {$inversions + [inverting $inst]}]]
            }
        } elseif {$kind ne ""} {
            lappend found [list $kind $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    return $found
}

# every load of a spare flop's output must lead along the scan path
proc scan_loads {net} {
    set ends 0
    set strays {}
    foreach iterm [loads $net] {
        set kind [link_kind $iterm]
        if {$kind eq "through"} {
            set next [[output [$iterm getInst]] getNet]
            if {$next eq "NULL"} {
                lappend strays "[pin_name $iterm] (drives nothing)"
                continue
            }
            lassign [scan_loads $next] more others
            if {!$more && ![llength $others]} {
                lappend strays "[pin_name $iterm] (leads nowhere)"
            }
            incr ends $more
            lappend strays {*}$others
        } elseif {$kind ne ""} {
            incr ends
        } else {
            lappend strays [pin_name $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            incr ends
        } else {
            lappend strays "port [$bterm getName]"
        }
    }
    list $ends $strays
}

set problems {}
set quiet 0
set scan_only 0
foreach cluster [dict keys $clusters] {
    foreach role $logic_roles {
        set inst [spare $cluster $role]
        if {$inst eq ""} continue
        set net [[output $inst] getNet]
        if {$net ne "NULL" && ([llength [loads $net]] || [llength [$net getBTerms]])} {
            lappend problems "${cluster}_$role drives [some [concat [lmap iterm [loads $net] {pin_name $iterm}] [lmap bterm [$net getBTerms] {$bterm getName}]] 3]"
        } else {
            incr quiet
        }
    }
    foreach role $flop_roles {
        set inst [spare $cluster $role]
        if {$inst eq ""} continue
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "${cluster}_$role/Q open"
            continue
        }
        lassign [scan_loads $net] ends strays
        if {$ends != 1 || [llength $strays]} {
            lappend problems "${cluster}_$role/Q reaches $ends chain elements[expr {[llength $strays] ? " and [some $strays 3]" : ""}]"
        } else {
            incr scan_only
        }
    }
}
verdict [expr {![llength $problems] && $quiet > 0 && $scan_only > 0}] outputs \
    "$quiet logic and delay outputs without a load, $scan_only flop outputs on the scan path alone[expr {[llength $problems] ? "; [some $problems]" : ""}]"

# clocks: each flop behind its own gate, each gate on the level's cclk tree
proc clock_source {iterm} {
    set net [$iterm getNet]
    set inversions 0
    set cells 0
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq "" || ![follower [$source getInst]]} {
            return [list $source $inversions $cells]
        }
        incr inversions [inverting [$source getInst]]
        incr cells
        set net [[lindex [inputs [$source getInst]] 0] getNet]
    }
    return [list "" $inversions $cells]
}

proc clock_sinks {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[follower $inst] && [[output $inst] getNet] ne "NULL"} {
            lappend found {*}[clock_sinks [[output $inst] getNet]]
        } else {
            lappend found [pin_name $iterm]
        }
    }
    return $found
}

# back through buffers, inverters, clock gates and muxes, every way, to the port;
# the shortest way and its inversions
proc from_clock_port {net cells inversions} {
    if {$net eq "NULL" || $cells > 200} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "cclk" && [$bterm getIoType] eq "INPUT"} {
            return [list $cells $inversions]
        }
    }
    set source [driver $net]
    if {$source eq ""} {
        return {}
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set pin [[$source getMTerm] getName]
    set before {}
    if {[follower $inst]} {
        set before [list [[lindex [inputs $inst] 0] getNet]]
        incr inversions [inverting $inst]
    } elseif {$pin eq "GCLK" && [$inst findITerm CLK] ne "NULL"} {
        set before [list [[$inst findITerm CLK] getNet]]
    } elseif {[string match sg13g2_mux2_* $master]} {
        set before [list [[$inst findITerm A0] getNet] [[$inst findITerm A1] getNet]]
    }
    set best {}
    foreach next $before {
        set found [from_clock_port $next [expr {$cells + 1}] $inversions]
        if {[llength $found] && (![llength $best] || [lindex $found 0] < [lindex $best 0])} {
            set best $found
        }
    }
    return $best
}

set problems {}
set clocked 0
set gated 0
set depths {}
foreach cluster [dict keys $clusters] {
    set gate [spare $cluster gate0]
    foreach role $flop_roles {
        set flop [spare $cluster $role]
        if {$flop eq ""} continue
        lassign [clock_source [$flop findITerm CLK]] source inversions cells
        if {$gate eq "" || $source eq "" || [$source getInst] ne $gate || [[$source getMTerm] getName] ne "GCLK" || $inversions % 2} {
            lappend problems "${cluster}_$role/CLK from [expr {$source eq "" ? "no cell" : [pin_name $source]}] through $cells cells, $inversions inversions"
        } else {
            incr clocked
        }
    }
    if {$gate eq ""} continue
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    if {$net ne "NULL"} {
        set sinks [lsort [clock_sinks $net]]
    }
    set expected [lsort [lmap role $flop_roles {expr {"${cluster}_$role/CLK"}}]]
    if {$sinks ne $expected} {
        lappend problems "${cluster}_gate0 clocks [expr {[llength $sinks] ? [some $sinks 4] : "nothing"}]"
    }
    set found [from_clock_port [[$gate findITerm CLK] getNet] 0 0]
    if {![llength $found] || [lindex $found 1] % 2} {
        lappend problems "${cluster}_gate0/CLK [expr {[llength $found] ? "inverted from cclk" : "not from cclk"}]"
    } else {
        incr gated
        lappend depths [lindex $found 0]
    }
}
verdict [expr {![llength $problems] && $clocked > 0 && $gated > 0}] clocks \
    "$clocked flops clocked by their own gate0, $gated gates on the cclk port's tree[expr {[llength $depths] ? " through [tcl::mathfunc::min {*}$depths] to [tcl::mathfunc::max {*}$depths] cells" : ""}][expr {[llength $problems] ? "; [some $problems]" : ""}]"

# chains from each scan input to its scan output
set spare_flops {}
foreach cluster [dict keys $clusters] {
    foreach role $flop_roles {
        if {[spare $cluster $role] ne ""} {
            dict set spare_flops ${cluster}_$role ""
        }
    }
}
set inputs_found [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
if {![llength $inputs_found]} {
    verdict 0 chains "no scan_in port"
}
foreach port $inputs_found {
    regexp {\[(\d+)\]} $port -> chain
    set net [[$block findBTerm $port] getNet]
    set flops 0
    set spares 0
    set lockups 0
    set passes {}
    set end ""
    set trouble ""
    set seen {}
    while {$end eq "" && $trouble eq ""} {
        if {$net eq "NULL"} {
            set trouble "an open scan net"
            break
        }
        set links [next_links $net 0]
        if {[llength $links] != 1} {
            set trouble "[llength $links] ways on from [$net getName]"
            break
        }
        lassign [lindex $links 0] kind object inversions
        if {$inversions % 2} {
            set trouble "inverted after [$net getName]"
            break
        }
        switch -- $kind {
            port {
                set end [$object getName]
                continue
            }
            partition {
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                lappend passes "[$inst getName]/$pin"
                set next [$inst findITerm [string map {scan_in scan_out} $pin]]
            }
            default {
                set inst [$object getInst]
                if {$kind eq "lockup"} {
                    incr lockups
                } else {
                    incr flops
                    if {[dict exists $spare_flops [$inst getName]]} {
                        if {[dict get $spare_flops [$inst getName]] ne ""} {
                            set trouble "[$inst getName] met twice"
                            break
                        }
                        dict set spare_flops [$inst getName] $chain
                        incr spares
                    }
                }
                set next [$inst findITerm Q]
            }
        }
        if {[dict exists $seen $next]} {
            set trouble "a loop at [pin_name $next]"
            break
        }
        dict set seen $next 1
        set net [$next getNet]
    }
    set ok [expr {$trouble eq "" && $end eq "scan_out\[$chain\]"}]
    verdict $ok "chain $chain" \
        "$port[expr {[llength $passes] ? " through [join $passes ", "]" : ""}] to [expr {$end eq "" ? "no port" : $end}], $flops flops, $spares spare flops, $lockups lockup latches[expr {$trouble ne "" ? "; $trouble" : ""}]"
}
set off [lmap {name chain} $spare_flops {expr {$chain eq "" ? $name : [continue]}}]
verdict [expr {![llength $off] && [dict size $spare_flops] && [llength $inputs_found]}] scan \
    "[expr {[dict size $spare_flops] - [llength $off]}] of [dict size $spare_flops] spare flops on the chains[expr {[llength $off] ? ", off them: [some $off]" : ""}]"

# coverage: every row site of the listed regions, less the channels, near a
# complete cluster
set step 5.0
set limit_far 150.0
set points [lsort -real -index 0 [lmap cluster $complete {lrange [dict get $clusters $cluster] 0 1}]]
set point_x [lmap point $points {lindex $point 0}]

proc nearest {x y} {
    set count [llength $::points]
    set low 0
    set high $count
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $::point_x $middle] < $x} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    set best Inf
    for {set index $low} {$index < $count} {incr index} {
        lassign [lindex $::points $index] px py
        if {$px - $x >= $best} break
        set best [expr {min($best, hypot($px - $x, $py - $y))}]
    }
    for {set index [expr {$low - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $::points $index] px py
        if {$x - $px >= $best} break
        set best [expr {min($best, hypot($px - $x, $py - $y))}]
    }
    return $best
}

# spans as sorted, merged {start end} pairs
proc merge {spans} {
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span a b
        if {[llength $merged] && $a <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($b, [lindex $merged end 1])}]
        } else {
            lappend merged [list $a $b]
        }
    }
    return $merged
}

proc cut {spans hole} {
    lassign $hole h0 h1
    set kept {}
    foreach span $spans {
        lassign $span a b
        if {$h1 <= $a || $h0 >= $b} {
            lappend kept $span
            continue
        }
        if {$h0 > $a} {
            lappend kept [list $a $h0]
        }
        if {$h1 < $b} {
            lappend kept [list $h1 $b]
        }
    }
    return $kept
}

proc length {spans} {
    set total 0.0
    foreach span $spans {
        set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
    }
    return $total
}

set all_area 0.0
set sampled_area 0.0
set channel_area {}
dict for {name box} $channels {
    dict set channel_area $name 0.0
}
set worst -1.0
set worst_place {}
set samples 0
set rows 0
foreach row [$block getRows] {
    if {[[$row getSite] getClass] ne "CORE"} continue
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set height [expr {([$box yMax] - [$box yMin]) / $dbu}]
    set row_span [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}]]
    set all_area [expr {$all_area + [length [list $row_span]] * $height}]
    set spans {}
    dict for {name region} $regions {
        lassign $region x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} continue
        set a [expr {max($x0, [lindex $row_span 0])}]
        set b [expr {min($x1, [lindex $row_span 1])}]
        if {$b > $a} {
            lappend spans [list $a $b]
        }
    }
    set spans [merge $spans]
    dict for {name channel} $channels {
        lassign $channel x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} continue
        set inside [expr {[length [list $row_span]] - [length [cut [list $row_span] [list $x0 $x1]]]}]
        dict set channel_area $name [expr {[dict get $channel_area $name] + $inside * $height}]
        set spans [cut $spans [list $x0 $x1]]
    }
    if {![llength $spans]} continue
    incr rows
    set sampled_area [expr {$sampled_area + [length $spans] * $height}]
    foreach span $spans {
        lassign $span a b
        set xs {}
        for {set x $a} {$x < $b} {set x [expr {$x + $step}]} {
            lappend xs $x
        }
        lappend xs $b
        foreach x $xs {
            incr samples
            set distance [nearest $x $y]
            if {$distance > $worst} {
                set worst $distance
                set worst_place [list $x $y]
            }
        }
    }
}
set excluded_area [tcl::mathop::+ 0.0 {*}[dict values $channel_area]]
if {[dict size $channels]} {
    set channel_text [format "excluded %s, together %.0f um2, %.2f %% of the rows" \
        [join [lmap {name value} $channel_area {format "%s (%.0f um2)" $name $value}] ", "] \
        $excluded_area [expr {$all_area > 0 ? 100.0 * $excluded_area / $all_area : 0.0}]]
} else {
    set channel_text "no excluded channel"
}
# A site between two points lies at most half a step farther than the nearer
# one, so the limit is held against that bound.
lassign [expr {[llength $worst_place] ? $worst_place : {0 0}}] worst_x worst_y
set bound [expr {$worst + $step / 2}]
verdict [expr {$samples > 0 && [llength $points] && $bound <= $limit_far}] coverage \
    [format "farthest row site %.1f um from a complete cluster's grid point, at (%.1f, %.1f), so none beyond %.1f um, limit %.0f um; %d points every %.0f um on %d rows of %d regions, %.0f of %.0f um2 of rows; %s; %.0f um2 of rows in neither" \
        $worst $worst_x $worst_y $bound $limit_far $samples $step $rows [dict size $regions] $sampled_area $all_area \
        $channel_text [expr {max(0.0, $all_area - $sampled_area - $excluded_area)}]]

# dont_touch, which the database keeps on each instance and net
set kept 0
set nets_kept 0
set nets 0
set problems {}
if {[info commands ::odb::dbInst_isDoNotTouch] eq "" || [info commands ::odb::dbNet_isDoNotTouch] eq ""} {
    verdict 0 dont_touch "the database gives no dont_touch attribute to read, so it is not checked"
} else {
    foreach cluster [dict keys $clusters] {
        foreach role [concat $logic_roles $tie_roles] {
            set inst [spare $cluster $role]
            if {$inst eq ""} continue
            if {[$inst isDoNotTouch]} {
                incr kept
            } else {
                lappend problems ${cluster}_$role
            }
        }
        foreach role $tie_roles {
            set inst [spare $cluster $role]
            if {$inst eq "" || [[output $inst] getNet] eq "NULL"} continue
            set net [[output $inst] getNet]
            incr nets
            if {[$net isDoNotTouch]} {
                incr nets_kept
            } else {
                lappend problems [$net getName]
            }
        }
    }
    verdict [expr {![llength $problems] && $kept > 0}] dont_touch \
        "$kept logic, delay and tie spares and $nets_kept of $nets tie nets dont_touch in the database[expr {[llength $problems] ? "; not: [some $problems]" : ""}]"
}

exit [expr {$failures > 0}]
