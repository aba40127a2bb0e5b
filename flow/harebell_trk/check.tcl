source flow/common/setup.tcl
read_lef $abstract_dir/$partition.lef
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

proc overlap {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

proc inside {box outer} {
    expr {[$box xMin] >= [$outer xMin] && [$box yMin] >= [$outer yMin] &&
          [$box xMax] <= [$outer xMax] && [$box yMax] <= [$outer yMax]}
}

# the specification's layer limits for this level
set limits [read [open signoff/$design.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer

set partitions {}
set srams {}
set cell_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition} {
        lappend partitions $inst
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP} &&
              ![string match {sg13g2_fill_*} [$master getName]] && ![string match {sg13g2_decap_*} [$master getName]]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
        continue
    } else {
        continue
    }
    set blocked_area [expr {$blocked_area + [master_area $master]}]
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]

# keep-out: no cell, pin or supply shape, and blockages over it on every layer
set x0 [expr {[$die xMax] - round($keepout * $dbu)}]
set y0 [expr {[$die yMax] - round($keepout * $dbu)}]
set x1 [$die xMax]
set y1 [$die yMax]
set intruders {}
foreach inst [$block getInsts] {
    if {[overlap [$inst getBBox] $x0 $y0 $x1 $y1]} {
        lappend intruders [$inst getName]
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlap $box $x0 $y0 $x1 $y1]} {
                lappend intruders "[$port getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[overlap $box $x0 $y0 $x1 $y1]} {
                lappend intruders "$net on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict [expr {[llength $intruders] == 0}] keepout \
    "[um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um in the north-east corner holds [llength $intruders] objects [lrange $intruders 0 4]"
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        set placement_blocked 1
    }
}
set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [layer_level $top_layer]} continue
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0 &&
            [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend open_layers [$layer getName]
    }
}
verdict [expr {$placement_blocked && [llength $open_layers] == 0}] keepout_blockages \
    "placement blocked $placement_blocked, layers up to $top_layer left open: [expr {[llength $open_layers] ? $open_layers : {none}}]"

# partitions: a column along the west edge from the south, orientations in turn,
# channels no wider than the limit and all alike
verdict [expr {[llength $partitions] == [llength $partition_orients]}] partition_count \
    "[llength $partitions] instances of $partition"
set orients [lmap inst $partitions {$inst getOrient}]
verdict [expr {$orients eq $partition_orients}] partition_orients \
    "[lmap inst $partitions {$inst getName}] from the south are $orients, planned $partition_orients"
set west [lsort -unique [lmap inst $partitions {[$inst getBBox] xMin}]]
set fixed [lsort -unique [lmap inst $partitions {$inst getPlacementStatus}]]
verdict [expr {[llength $west] == 1 && [lindex $west 0] == [$core xMin] && $fixed in {FIRM LOCKED}}] partition_column \
    "west edges at [lmap x $west {um $x}] um, core from [um [$core xMin]] um, status $fixed"
set channels {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
    lappend channels [um [expr {[[[lindex $partitions $index] getBBox] yMin] - [[[lindex $partitions [expr {$index - 1}]] getBBox] yMax]}]]
}
set widest [tcl::mathfunc::max {*}$channels]
set narrowest [tcl::mathfunc::min {*}$channels]
verdict [expr {$widest <= $channel_limit && $narrowest > 0 && $widest - $narrowest < 0.01}] channels \
    "channels of $channels um, at most $channel_limit um"

# SRAMs: against the east edge in R270 with their pins to the west, below the
# keep-out, ring above the dump buffer
set order {}
foreach sram $srams {
    set box [$sram getBBox]
    set name [$sram getName]
    set pins_x 0.0
    set pins 0
    foreach iterm [$sram getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            set pins_x [expr {$pins_x + $x}]
            incr pins
        }
    }
    set facing [expr {$pins && $pins_x / $pins < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
    set east [expr {[$core xMax] - [$box xMax] < [[[lindex [$block getRows] 0] getSite] getWidth]}]
    set below [expr {[$box yMax] <= $y0}]
    set fixed [expr {[$sram getPlacementStatus] in {FIRM LOCKED}}]
    verdict [expr {[$sram getOrient] eq $macro_orient && $facing eq "west" && $east && $below && $fixed && [inside $box $core]}] macro \
        "$name [$sram getOrient] at ([um [$box xMin]], [um [$box yMin]]), pins to the $facing, on the east edge $east, below the keep-out $below, fixed $fixed"
    lappend order [list [$box yMax] [[$sram getMaster] getName] $box]
}
set order [lsort -integer -decreasing -index 0 $order]
set gaps {}
for {set index 1} {$index < [llength $order]} {incr index} {
    lappend gaps [um [expr {[[lindex $order [expr {$index - 1}] 2] yMin] - [lindex $order $index 0]}]]
}
verdict [expr {[lmap item $order {lindex $item 1}] eq $macro_order && [llength $gaps] &&
               [tcl::mathfunc::min {*}$gaps] >= $macro_gap - 0.01}] macro_order \
    "north to south [lmap item $order {lindex $item 1}], gaps $gaps um"

# everything inside the die and no two blocks over each other
set outside {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![inside [$inst getBBox] $die]} {
        lappend outside [$inst getName]
    }
}
set blocks [concat $partitions $srams]
foreach inst $blocks {
    if {![inside [$inst getBBox] $core]} {
        lappend outside "[$inst getName] (core)"
    }
    foreach other $blocks {
        if {$other ne $inst && [string compare [$inst getName] [$other getName]] < 0} {
            set box [$other getBBox]
            if {[overlap [$inst getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend outside "[$inst getName] on [$other getName]"
            }
        }
    }
}
verdict [expr {[llength $outside] == 0}] inside "[llength $outside] instances out of place [lrange $outside 0 4]"

# pins: samples and sclk on the west edge in the channel nearest the ring, the rest
# on the south edge under the top column
set ring_box [lindex [lsearch -index 1 -inline $order RM_IHPSG13_2P_512x32_c2_bm_bist] 2]
set ring_middle [expr {([$ring_box yMin] + [$ring_box yMax]) / 2}]
set channel_box {}
for {set index 1} {$index < [llength $partitions]} {incr index} {
    set low [[[lindex $partitions [expr {$index - 1}]] getBBox] yMax]
    set high [[[lindex $partitions $index] getBBox] yMin]
    if {$channel_box eq "" || abs(($low + $high) / 2 - $ring_middle) < abs([tcl::mathop::+ {*}$channel_box] / 2 - $ring_middle)} {
        set channel_box [list $low $high]
    }
}
lassign $channel_box channel_low channel_high
set column_x0 [[[lindex $partitions 0] getBBox] xMax]
set strays {}
set sides {west 0 south 0}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set sample [expr {[string match smp_* $name] || $name eq "sclk"}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$sample} {
                set ok [expr {[$box xMin] == [$die xMin] && $y > $channel_low && $y < $channel_high && $layer eq $sample_pin_layer}]
                dict incr sides west
            } else {
                set ok [expr {[$box yMin] == [$die yMin] && $x > $column_x0 && $x < [$die xMax] && $layer eq $south_pin_layer}]
                dict incr sides south
            }
            if {!$ok} {
                lappend strays "$name ($layer at [um $x], [um $y])"
            }
        }
    }
}
verdict [expr {[llength $strays] == 0 && [dict get $sides west] > 0 && [dict get $sides south] > 0}] pins \
    "[dict get $sides west] on the west edge in the channel [um $channel_low]-[um $channel_high] um, [dict get $sides south] on the south edge east of [um $column_x0] um; [llength $strays] astray [lrange $strays 0 3]"

# regional gates at their partitions' clock pins, each enable flop beside its gate
proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    expr {max([$box_a xMin] - [$box_b xMax], [$box_b xMin] - [$box_a xMax], [$box_a yMin] - [$box_b yMax], [$box_b yMin] - [$box_a yMax], 0) / double($::dbu)}
}

foreach inst $partitions {
    set clock_pin [$inst findITerm cclk]
    set gate [driver_of [$clock_pin getNet]]
    if {$gate eq "" || [[$gate getMaster] getName] ne $clock_gate_cell} {
        verdict 0 regional_gate "[$inst getName]: no clock gate drives its clock pin"
        continue
    }
    set enable [driver_of [[$gate findITerm GATE] getNet]]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set box [$gate getBBox]
    set from_pin [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $pin_x, ([$box yMin] + [$box yMax]) / 2.0 - $pin_y) / $dbu}]
    set beside [expr {$enable eq "" ? 1e9 : [distance $gate $enable]}]
    verdict [expr {$from_pin <= $anchor_reach && $beside < 1.0}] regional_gate \
        [format "%s: gate %s %.1f um from the clock pin, enable flop %.1f um from the gate" [$inst getName] [$gate getName] $from_pin $beside]
}

# utilization of the top's own area: the core less blocks and the keep-out
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set keepout_core [expr {max(0, [um [expr {[$core xMax] - $x0}]]) * max(0, [um [expr {[$core yMax] - $y0}]])}]
set free [expr {$core_area - $blocked_area - $keepout_core}]
set used [expr {$cell_area / $free}]
verdict [expr {$used <= $utilization}] utilization \
    [format "%.1f %% of %.0f um2 (core %.0f um2 less blocks %.0f um2 and keep-out %.0f um2), at most %.1f %%" \
        [expr {100 * $used}] $free $core_area $blocked_area $keepout_core [expr {100 * $utilization}]]
verdict 1 outline [format "die %.1f x %.1f um, %.2f:1" [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) / [$die dy]}]]

# layers: signals up to the limit, supply pins on the top supply layer
lassign [split $routing_layers -] lowest highest
verdict [expr {[layer_level $highest] <= [layer_level $top_layer] && [layer_level $lowest] >= 1}] routing_layers \
    "signals on $routing_layers, limit $top_layer"
set supply_layers {}
foreach net {VDD VSS} {
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
verdict [expr {[dict keys $supply_layers] eq $top_supply_layer}] supply_pins \
    "supply pins on [dict keys $supply_layers], limit $top_supply_layer"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
