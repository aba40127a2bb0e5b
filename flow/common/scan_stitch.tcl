source flow/common/setup.tcl
load_stage 4_place

set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $scan_twins]

# order the scan flops along a snake of horizontal bands, each band from east to
# west and back, and cut the snake into equal chains
set places {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set band [expr {int(([$box yMin] + [$box yMax]) / 2 / ($scan_band * [$block getDbUnitsPerMicron]))}]
    lappend places [list $inst $band [expr {$band % 2 ? $x : -$x}]]
}
set places [lsort -integer -index 2 $places]
set places [lsort -integer -index 1 $places]
set total [llength $places]
if {$total < $scan_chains} {
    stop "$total scan flops for $scan_chains chains"
}

set buffer [$db findMaster $scan_out_buffer]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach place [lrange $places $first $last] {
        set flop [lindex $place 0]
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
            $output connect $previous
        }
    }

    # The RTL ties the scan outputs low; the tie's buffer goes and a new one
    # drives the port from the last flop of the chain.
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
    set end [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$end findITerm A] connect $previous
    [$end findITerm X] connect $net
    set pin [lindex [$port getBPins] 0]
    $end setLocation [expr {[[$pin getBBox] xMin] - [$buffer getWidth] * 2}] [[$pin getBBox] yMin]
    $end setPlacementStatus PLACED
    puts "scan: chain $chain from scan_in\[$chain\] to scan_out\[$chain\], [expr {$last - $first + 1}] flops"
}
global_connect
save_stage 5_stitch
