source flow/common/setup.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc layer_level {name} {
    [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# the specification's layer limits for this level
set limits [read [open signoff/$design.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

# utilization: placed cells without fill, decap and tap cells, over the core less
# the macros; the planned growth of layout must still fit under the target. The
# spare clusters are budgeted on top of the target, so they are counted apart.
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set macro_area 0.0
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match {sg13g2_fill_*} $name] ||
        [string match {sg13g2_decap_*} $name]} continue
    if {[regexp {^spare_r[0-9]+_c[0-9]+_} [$inst getName]]} {
        set spare_area [expr {$spare_area + [master_area $master]}]
        incr spare_cells
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
    if {[dict exists $scan_twins $name] || $name in [dict values $scan_twins]} {
        lappend flops $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {$cell_area / ($core_area - $macro_area)}]
set least [expr {$utilization / 1.20}]
verdict [expr {$used >= $least && $used <= $utilization}] utilization \
    [format "%.1f %% of %.0f um2 (core %.0f um2 less macros %.0f um2) without the %d spare cells, %.1f %% with them, between %.1f and %.1f %%" \
        [expr {100 * $used}] [expr {$core_area - $macro_area}] $core_area $macro_area $spare_cells \
        [expr {100 * ($cell_area + $spare_area) / ($core_area - $macro_area)}] \
        [expr {100 * $least}] [expr {100 * $utilization}]]

set ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($ratio - $aspect_ratio) / $aspect_ratio < 0.15}] outline \
    [format "core %.1f x %.1f um, %.2f:1 against %.1f:1" [um [$core dx]] [um [$core dy]] $ratio $aspect_ratio]

# every signal and clock pin on the east edge, within the span around its middle
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set half [expr {$pin_span * $dbu / 2}]
set strays {}
set ports {}
set pin_layers {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    dict set ports [$port getName] 1
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            dict set pin_layers [[$box getTechLayer] getName] 1
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMax] != [$die xMax] || abs($y - $middle) > $half} {
                lappend strays [$port getName]
            }
        }
    }
}
verdict [expr {[llength $strays] == 0}] pins \
    "[llength [dict keys $ports]] ports, [llength $strays] off the east edge's middle $pin_span um [lrange $strays 0 5]"

# macros: inside the core, fixed, apart, along the north edge, pins towards the logic
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                      [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set apart 1
    foreach other $macros {
        if {$other eq $macro} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
            [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            set apart 0
        }
    }
    set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
    set north [expr {[$core yMax] - [$box yMax] < $macro_halo * $dbu}]
    verdict [expr {$inside && $apart && $fixed && $north && [$macro getOrient] eq $macro_orient}] macro \
        "$name [$macro getOrient] at ([um [$box xMin]], [um [$box yMin]]): inside $inside, apart $apart, fixed $fixed, on the north edge $north"
}

# layers: signals and pins up to the limit, supply pins on the top supply layer,
# straps over every SRAM on Metal5
lassign [split $routing_layers -] lowest highest
verdict [expr {[layer_level $highest] <= [layer_level $top_layer] && [layer_level $lowest] >= 1}] routing_layers \
    "signals on $routing_layers, limit $top_layer"
set high_pins [lmap layer [dict keys $pin_layers] {expr {[layer_level $layer] > [layer_level $top_layer] ? $layer : [continue]}}]
verdict [expr {[llength $high_pins] == 0}] pin_layers "signal pins on [dict keys $pin_layers]"
set supply_layers {}
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
            lappend straps $box
        }
    }
}
verdict [expr {[dict keys $supply_layers] eq $top_supply_layer}] supply_pins \
    "supply pins on [dict keys $supply_layers], limit $top_supply_layer"
foreach macro $macros {
    set box [$macro getBBox]
    set over 0
    foreach strap $straps {
        set across [expr {min([$strap xMax], [$box xMax]) - max([$strap xMin], [$box xMin])}]
        if {[$strap yMin] >= [$box yMin] && [$strap yMax] <= [$box yMax] && $across > 0.9 * [$box dx]} {
            incr over
        }
    }
    verdict [expr {$over >= 2}] macro_straps "[$macro getName]: $over Metal5 straps across it"
}

# scan: every flop a scan flop, and the chains from scan_in to scan_out through all,
# also across the buffers and inverters of repair and the AND with test_mode that
# ends each chain
proc from_test_mode {net} {
    set inverted 0
    while {$net ne "NULL"} {
        if {[llength [lmap port [$net getBTerms] {expr {[$port getName] eq "test_mode" ? 1 : [continue]}}]]} {
            return [expr {!$inverted}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match {sg13g2_inv_*} $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match {sg13g2_buf_*} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        } elseif {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet]]
                }
            }
        } elseif {[string match {sg13g2_and2_*} $master] && [[$iterm getMTerm] getName] in {A B}} {
            set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
            if {[from_test_mode [$other getNet]] && [[$inst findITerm X] getNet] ne "NULL"} {
                lappend found {*}[chain_loads [[$inst findITerm X] getNet]]
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[string match "scan_out*" [$port getName]]} {
            lappend found [$port getName]
        }
    }
    return $found
}

set plain [lmap flop $flops {expr {[dict exists $scan_twins [[$flop getMaster] getName]] ? $flop : [continue]}}]
verdict [expr {[llength $plain] == 0}] scan_flops "[llength $flops] flops, [llength $plain] without scan"
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set end ""
    set visited {}
    set loads [chain_loads [$port getNet]]
    while {[llength $loads] == 1 && [lsearch -exact $visited [lindex $loads 0]] < 0} {
        set load [lindex $loads 0]
        if {[string match "scan_out*" $load]} {
            set end $load
            break
        }
        lappend visited $load
        incr length
        set loads [chain_loads [[$load findITerm Q] getNet]]
    }
    incr chained $length
    verdict [expr {$end eq "scan_out\[$chain\]"}] scan_chain "scan_in\[$chain\] to [expr {$end eq {} ? {no scan output} : $end}], $length flops"
}
verdict [expr {$chained == [llength $flops]}] scan_coverage "$chained of [llength $flops] flops on $scan_chains chains"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
