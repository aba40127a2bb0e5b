source flow/common/setup.tcl
source flow/harebell_trk/partition.tcl
load_stage 4_place
read_constraints func

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_place {iterm} {
    lassign [$iterm getAvgXY] found x y
    list $x $y
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A synchronizer's first stage stays straight before its second stage, so that
# it feeds that flop alone and never ends a chain or meets a lockup latch. The
# flops go in such units, one or two flops each.
proc units {flops} {
    set first {}
    foreach flop $flops {
        set name [$flop getName]
        if {[regsub {_sync\.stage1} $name {_sync.stage2} second]} {
            dict set first $second $flop
        }
    }
    set found {}
    foreach flop $flops {
        set name [$flop getName]
        if {[regexp {_sync\.stage1} $name]} continue
        if {[dict exists $first $name]} {
            lappend found [list [dict get $first $name] $flop]
            dict unset first $name
        } else {
            lappend found [list $flop]
        }
    }
    if {[dict size $first]} {
        stop "synchronizer first stages without their second stage: [lmap flop [dict values $first] {$flop getName}]"
    }
    return $found
}

# units in a snake of horizontal bands from south to north, each band from west
# to east and back
proc snake {units} {
    set band_height [expr {$::scan_band * $::dbu}]
    set places {}
    foreach unit $units {
        lassign [center [lindex $unit end]] x y
        set band [expr {int($y / $band_height)}]
        lappend places [list $unit $band [expr {$band % 2 ? -$x : $x}]]
    }
    lmap place [lsort -integer -index 1 [lsort -integer -index 2 $places]] {lindex $place 0}
}

proc flop_count {units} {
    llength [concat {*}$units]
}

proc output_net {flop} {
    set output [$flop findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName]_scan_q"]
        $output connect $net
    }
    return $net
}

proc place_near {inst place} {
    lassign $place x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# A lockup latch, open while its clock is low, is clocked with the segment before
# it and passes that segment's last bit half a shift cycle late, so that the next
# segment takes it at the following edge even where its tree is the later one.
proc lockup {name data clock_net place} {
    set latch [odb::dbInst_create $::block [$::db findMaster $::lockup_cell] $name]
    set tie [odb::dbInst_create $::block [$::db findMaster $::tie_high_cell] ${name}_reset_tie]
    set high [odb::dbNet_create $::block ${name}_reset_high]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock_net
    set output [odb::dbNet_create $::block ${name}_q]
    [$latch findITerm Q] connect $output
    place_near $latch $place
    place_near $tie $place
    return $output
}

# the top's scan flops by domain
set sample_flops {}
foreach register [all_registers -clock sclk -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] getName] in $scan_masters} {
        dict set sample_flops $inst 1
    }
}
# The spare flops end the chains. Their gate is closed in functional mode, so
# whatever their outputs drive has no launching clock there, and at the end of
# a chain that is only the AND with test_mode, which holds the port low.
set main_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || [dict exists $sample_flops $inst]} continue
    if {[regexp {^spare_r[0-9]+_c[0-9]+_flop[0-9]+$} [$inst getName]]} {
        lappend spare_flops $inst
    } else {
        lappend main_flops $inst
    }
}
set sample_flops [dict keys $sample_flops]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set chains [expr {[llength $partitions] * $partition_chains}]

# The sclk flops join the chain whose partition pin is nearest to them, and that
# chain takes fewer cclk flops, so that all chains are about equally long.
set sample_x 0
set sample_y 0
foreach flop $sample_flops {
    lassign [center $flop] x y
    set sample_x [expr {$sample_x + $x / double([llength $sample_flops])}]
    set sample_y [expr {$sample_y + $y / double([llength $sample_flops])}]
}
set sample_chain ""
for {set chain 0} {$chain < $chains} {incr chain} {
    set inst [lindex $partitions [expr {$chain / $partition_chains}]]
    set pin [pin_place [$inst findITerm "scan_out\[[expr {$chain % $partition_chains}]\]"]]
    set gap [distance $pin [list $sample_x $sample_y]]
    if {$sample_chain eq "" || $gap < $best} {
        set sample_chain $chain
        set best $gap
    }
}

set total [expr {[llength $main_flops] + [llength $sample_flops]}]
set order [snake [units $main_flops]]
set shares {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
    if {$chain == $sample_chain} {
        set length [expr {$length - [llength $sample_flops]}]
    }
    set share {}
    while {[llength $order] && ([flop_count $share] < $length || $chain == $chains - 1)} {
        lappend share [lindex $order 0]
        set order [lrange $order 1 end]
    }
    dict set shares $chain $share
}

set spare_order [snake [lmap flop $spare_flops {list $flop}]]
set buffer [$db findMaster $scan_out_buffer]
set scan_out_gate [$db findMaster sg13g2_and2_2]
set test_mode [[$block findBTerm test_mode] getNet]
for {set chain 0} {$chain < $chains} {incr chain} {
    set inst [lindex $partitions [expr {$chain / $partition_chains}]]
    set local [expr {$chain % $partition_chains}]
    set inside_in [$inst findITerm "scan_in\[$local\]"]
    set inside_out [$inst findITerm "scan_out\[$local\]"]
    if {[$inside_in getNet] eq "NULL"} {
        stop "[$inst getName]/scan_in\[$local\] is not connected"
    }
    set start [pin_place $inside_out]
    set previous [$inside_out getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_out_$local"]
        $inside_out connect $previous
    }
    # The partition's clock pin is driven by its regional gate alone, whose edges
    # are too slow for a latch, so the latch takes that clock through a buffer.
    set partition_clock [[$inst findITerm cclk] getNet]
    set clock_buffer [odb::dbInst_create $block $buffer scan_lockup_${chain}_clock]
    set clock_net [odb::dbNet_create $block scan_lockup_${chain}_gated]
    [$clock_buffer findITerm A] connect $partition_clock
    [$clock_buffer findITerm X] connect $clock_net
    place_near $clock_buffer $start
    set previous [lockup scan_lockup_$chain $previous $clock_net $start]

    set segments {}
    if {$chain == $sample_chain} {
        lappend segments sample [snake [units $sample_flops]]
    }
    lappend segments main [dict get $shares $chain]
    set spare_share [lrange $spare_order [expr {$chain * [llength $spare_order] / $chains}] \
        [expr {($chain + 1) * [llength $spare_order] / $chains - 1}]]
    if {[llength $spare_share]} {
        lappend segments spare $spare_share
    }

    set count 0
    foreach {domain units} $segments {
        # each segment runs from its end nearer the point where the chain stands
        if {[distance $start [center [lindex $units end end]]] < [distance $start [center [lindex $units 0 0]]]} {
            set units [lreverse $units]
        }
        set flops [concat {*}$units]
        foreach flop $flops {
            [$flop findITerm SCD] connect $previous
            set previous [output_net $flop]
            incr count
        }
        set start [center [lindex $flops end]]
        if {$domain eq "sample"} {
            set sample_clock [[[lindex $flops end] findITerm CLK] getNet]
            set previous [lockup scan_lockup_sample_$chain $previous $sample_clock $start]
        }
    }

    # The RTL ties the scan outputs low. The tie goes, and an AND with test_mode
    # takes the end of the chain, so that the port stays low in functional mode
    # as in the RTL: a chain can end on a data flop that loads unknown SRAM data
    # after reset. A buffer drives the port, since the port buffering leaves
    # out outputs that are constant in functional mode.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set driving 0
        foreach pin [$driver getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                incr driving
            }
        }
        if {!$driving} {
            odb::dbInst_destroy $driver
        }
    }
    set gate [odb::dbInst_create $block $scan_out_gate scan_out_gate_$chain]
    set gated [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $gated
    set end [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
    [$end findITerm A] connect $gated
    [$end findITerm X] connect $net
    set box [[lindex [$port getBPins] 0] getBBox]
    set place [list [$box xMin] [expr {[[$block getCoreArea] yMin] + 1}]]
    place_near $gate $place
    place_near $end $place
    puts "stitch: chain $chain from scan_in\[$chain\] through [$inst getName]/scan_in\[$local\], then $count top flops[expr {$chain == $sample_chain ? " with the [llength $sample_flops] sclk flops" : ""}], the last [llength $spare_share] of them spares"
}
global_connect
save_stage 5_stitch
