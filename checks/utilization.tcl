set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/trk_group/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} ||
        [regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used [expr {100 * $cell_area / ($core_area - $macro_area)}]

# The outline was sized for 52 % after a layout growth of 17.5 % over the
# synthesized area. The band is what the planned range of that growth, 15 to 20 %,
# gives.
set target 52.0
set least [expr {$target * 1.15 / 1.175}]
set most [expr {$target * 1.20 / 1.175}]
set ok [expr {$used >= $least && $used <= $most && $unplaced == 0}]
puts [format "%s utilization: %.1f %% (%.0f um2 of cells over %.0f um2 of core less %.0f um2 of macros, %d cells unplaced), limit %.1f to %.1f %%" \
    [expr {$ok ? "PASS" : "FAIL"}] $used $cell_area $core_area $macro_area $unplaced $least $most]
exit [expr {!$ok}]
