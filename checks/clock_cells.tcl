set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/trk_group/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

# the tree builder names every buffer and inverter of the tree clkbuf_*, and the
# clock gates are counted apart
set limit 1000
set buffers 0
set inverters 0
set gates 0
set strays {}
foreach inst [[ord::get_db_block] getInsts] {
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $cell]} {
        incr gates
        continue
    }
    if {![string match clkbuf_* [$inst getName]]} continue
    if {[string match sg13g2_buf_* $cell]} {
        incr buffers
    } elseif {[string match sg13g2_inv_* $cell]} {
        incr inverters
    } else {
        lappend strays "[$inst getName] ($cell)"
    }
}
set count [expr {$buffers + $inverters}]
set ok [expr {$count <= $limit && $gates > 0 && ![llength $strays]}]
puts [format "%s partition_clock_cells: %d clock tree buffers and inverters (%d and %d), %d clock gates apart, limit %d%s" \
    [expr {$ok ? "PASS" : "FAIL"}] $count $buffers $inverters $gates $limit \
    [expr {[llength $strays] ? ", cells of the tree that are neither: [lrange $strays 0 4]" : ""}]]
exit [expr {!$ok}]
