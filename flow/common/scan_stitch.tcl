source flow/common/setup.tcl
load_stage 4_place

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_twins]

# order the scan flops along a snake of horizontal bands, each band from east to
# west and back, and cut the snake into equal chains
proc snake_order {flops} {
    set places {}
    foreach inst $flops {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set band [expr {int(([$box yMin] + [$box yMax]) / 2 / ($::scan_band * [$::block getDbUnitsPerMicron]))}]
        lappend places [list $inst $band [expr {$band % 2 ? $x : -$x}]]
    }
    set places [lsort -integer -index 2 $places]
    lmap place [lsort -integer -index 1 $places] {lindex $place 0}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The spare flops end the chains. Their gate is closed in functional mode, so
# whatever their outputs drive has no launching clock there, and at the end of
# a chain that is only the AND with test_mode, which holds the port low.
set flops {}
set spares {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    if {[regexp {^spare_r[0-9]+_c[0-9]+_flop[0-9]+$} [$inst getName]]} {
        lappend spares $inst
    } else {
        lappend flops $inst
    }
}
set places [lmap inst [snake_order $flops] {list $inst}]
set spares [snake_order $spares]
set total [llength $places]
if {$total < $scan_chains} {
    stop "$total scan flops for $scan_chains chains"
}

set buffer [$db findMaster $scan_out_buffer]
set scan_out_gate [$db findMaster sg13g2_and2_2]
set test_mode [[$block findBTerm test_mode] getNet]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members [lmap place [lrange $places $first $last] {lindex $place 0}]
    set share [lrange $spares [expr {$chain * [llength $spares] / $scan_chains}] \
        [expr {($chain + 1) * [llength $spares] / $scan_chains - 1}]]
    if {[llength $share] && [distance [center [lindex $members end]] [center [lindex $share end]]] <
        [distance [center [lindex $members end]] [center [lindex $share 0]]]} {
        set share [lreverse $share]
    }
    foreach flop [concat $members $share] {
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
            $output connect $previous
        }
    }

    # The RTL ties the scan outputs low. The tie's buffer goes, and an AND with
    # test_mode and a buffer drive the port from the end of the chain, so that
    # it stays low in functional mode as in the RTL.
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
    set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $gated
    set end [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$end findITerm A] connect $gated
    [$end findITerm X] connect $net
    set pin [lindex [$port getBPins] 0]
    foreach inst [list $gate $end] offset {4 2} {
        $inst setLocation [expr {[[$pin getBBox] xMin] - [$buffer getWidth] * $offset}] [[$pin getBBox] yMin]
        $inst setPlacementStatus PLACED
    }
    puts "scan: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], [expr {$last - $first + 1 + [llength $share]}] flops, the last [llength $share] of them spares"
}
global_connect
save_stage 5_stitch
