set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/harebell_trk/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_lef $::env(CHECK_PARTITION_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set copies [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $partition ? $inst : [continue]}}]
set copies [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $copies]

# the channels between neighbours in the column, south to north
set widest 0.0
set widths {}
foreach lower [lrange $copies 0 end-1] upper [lrange $copies 1 end] {
    set width [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / double($dbu)}]
    lappend widths [format "%s-%s %.2f" [$lower getName] [$upper getName] $width]
    set widest [expr {max($widest, $width)}]
}
set limit 40.0
set ok [expr {[llength $copies] == 4 && $widest <= $limit}]
puts [format "%s channels: widest %.2f um among %d partitions (%s), limit %.0f um" \
    [expr {$ok ? "PASS" : "FAIL"}] $widest [llength $copies] [join $widths ", "] $limit]
exit [expr {!$ok}]
