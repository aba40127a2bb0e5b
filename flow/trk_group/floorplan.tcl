source flow/common/setup.tcl

read_verilog $build/synth.v
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area as it will be once the flops are scan flops
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend srams $inst
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# outline
set core_area [expr {$cell_area * (1.0 + $layout_growth) / $utilization + $macro_area}]
set core_width [expr {$core_area / $core_height}]
set macro_row 0.0
foreach sram $srams {
    set macro_row [expr {$macro_row + [[$sram getMaster] getWidth] / double($dbu)}]
}
set macro_row [expr {$macro_row + $macro_gap * ([llength $srams] - 1) + $macro_halo}]
if {$core_width < $macro_row} {
    set core_width $macro_row
    set core_height [expr {$core_area / $core_width}]
}
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_x0 4.80
set core_y0 7.56
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: cells %.0f um2 with scan flops, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAMs side by side along the north edge, from the west end, pins down towards the
# logic; the east end stays free for the logic nearest the ports
set x [expr {$core_x0 + $macro_halo}]
foreach sram $srams {
    set master [$sram getMaster]
    set y [expr {$core_y1 - [$master getHeight] / double($dbu)}]
    $sram setOrient $macro_orient
    $sram setLocation [expr {round($x / $site_width) * round($site_width * $dbu)}] [expr {int(floor($y * 200)) * $dbu / 200}]
    $sram setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth] / double($dbu) + $macro_gap}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_pin_halo

# pins on the east edge around its middle, clock in the centre, each interface together
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set die_x1 [expr {$core_x1 + $core_x0}]
place_pin -pin_name cclk -layer $pin_layer -location [list $die_x1 $middle] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {*}] \
    -region right:[expr {$middle - $pin_span / 2}]-[expr {$middle + $pin_span / 2}]
set groups {}
foreach interface {
    {rst_n sbus_*}
    {grp_enable_mask* grp_idle}
    {cfg_*}
    {res_*}
    {scan_* test_mode}
} {
    lappend groups -group_pins [lmap port [get_ports $interface] {get_name $port}]
}
place_pins -hor_layers $pin_layer -ver_layers Metal2 {*}$groups
save_stage 1_floorplan
