source flow/common/setup.tcl
read_lef $abstract_dir/$partition.lef
source flow/harebell_trk/partition.tcl

read_verilog $build/synth.v
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

proc dbu {microns} {
    expr {round($microns * $::dbu)}
}

proc snap {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# instances by master, in name order
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

set partitions [instances_of $partition]
if {[llength $partitions] != [llength $partition_orients]} {
    stop "[llength $partitions] instances of $partition, [llength $partition_orients] places for them"
}
set srams {}
foreach macro $macro_order {
    set found [instances_of $macro]
    if {[llength $found] != 1} {
        stop "[llength $found] instances of $macro"
    }
    lappend srams [lindex $found 0]
}

# sizes: the partition as its layout gives it, the SRAMs turned by a quarter
set partition_master [$db findMaster $partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set macro_width 0.0
set macro_column 0.0
foreach sram $srams {
    set master [$sram getMaster]
    set macro_width [expr {max($macro_width, [$master getHeight] / double($dbu))}]
    set macro_column [expr {$macro_column + [$master getWidth] / double($dbu)}]
}
set macro_column [expr {$macro_column + $macro_gap * ([llength $srams] - 1)}]

# outline: four partitions and three channels high, or the macro column with the
# keep-out above it and the south strip below it if that is higher
set channel [expr {$channel_rows * $row_height}]
set core_x0 [snap $die_margin $site_width]
set core_y0 [snap $die_margin $row_height]
set stack [expr {[llength $partitions] * $partition_height + ([llength $partitions] - 1) * $channel}]
set column [expr {$keepout - $core_y0 + $macro_halo + $macro_column + $south_strip}]
set core_width [snap [expr {$die_width - 2 * $core_x0}] $site_width]
set logic_strip [expr {$core_width - $partition_width - $macro_width}]
set core_height [snap [expr {max($stack, $column)}] $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
puts [format "floorplan: partition %.2f x %.2f um, die %.2f x %.2f um (%.2f:1), channels %.2f um, logic strip %.2f um" \
    $partition_width $partition_height $die_x1 $die_y1 [expr {$die_x1 / $die_y1}] $channel $logic_strip]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAMs against the east edge under the keep-out, ring first, pins facing west
# towards the logic strip
set y [expr {$die_y1 - $keepout - $macro_halo}]
foreach sram $srams {
    set master [$sram getMaster]
    set y [expr {$y - [$master getWidth] / double($dbu)}]
    set x [expr {$core_x1 - [$master getHeight] / double($dbu)}]
    $sram setOrient $macro_orient
    $sram setLocation [dbu [expr {floor(($x - $core_x0) / $site_width) * $site_width + $core_x0}]] [dbu [expr {floor($y * 200) / 200}]]
    $sram setPlacementStatus FIRM
    set y [expr {$y - $macro_gap}]
}
cut_rows -halo_width_x $macro_pin_halo -halo_width_y $macro_halo

# Partitions in a column from the south, alternately mirrored so that SRAM faces
# SRAM across the first and third channels. The row at each partition's edge goes
# too, and the rows beside it stop short of it, because their rails would touch
# the partition's closed Metal1.
set y $core_y0
foreach inst $partitions orient $partition_orients {
    $inst setOrient $orient
    $inst setLocation [dbu $core_x0] [dbu $y]
    $inst setPlacementStatus FIRM
    set y [expr {$y + $partition_height + $channel}]
}
cut_rows -halo_width_x $partition_row_halo_x -halo_width_y $partition_row_halo

# keep-out for the chip's monitor in the north-east corner: no cells, and no
# wires on any layer up to the top supply layer
set keepout_box [list [dbu [expr {$die_x1 - $keepout}]] [dbu [expr {$die_y1 - $keepout}]] [dbu $die_x1] [dbu $die_y1]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout_box
}

# Rows under the keep-out are cut back to its west edge, or their rails would
# run into it.
set keepout_x0 [lindex $keepout_box 0]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout_box 1] || [$box xMax] <= $keepout_x0} continue
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {($keepout_x0 - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
}

# samples and sclk on the west edge, in the channel nearest the ring's middle
set ring_box [[lindex $srams 0] getBBox]
set ring_middle [expr {([$ring_box yMin] + [$ring_box yMax]) / 2.0 / $dbu}]
set best ""
for {set index 1} {$index < [llength $partitions]} {incr index} {
    set low [expr {[[[lindex $partitions [expr {$index - 1}]] getBBox] yMax] / double($dbu)}]
    set high [expr {[[[lindex $partitions $index] getBBox] yMin] / double($dbu)}]
    set distance [expr {abs(($low + $high) / 2.0 - $ring_middle)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $low $high]
    }
}
lassign $best -> sample_low sample_high
set_io_pin_constraint -pin_names [get_ports {sclk smp_data* smp_valid}] -region left:$sample_low-$sample_high

# everything else on the south edge under the top column, with cclk under the
# middle of the logic strip where the trunk starts
set column_x0 [expr {[[[lindex $partitions 0] getBBox] xMax] / double($dbu)}]
set strip_x1 [expr {[[[lindex $srams end] getBBox] xMin] / double($dbu) - $macro_pin_halo}]
place_pin -pin_name cclk -layer $south_pin_layer -location [list [expr {($column_x0 + $strip_x1) / 2.0}] 0] -force_to_die_boundary
set south [get_ports {cmd_* meas_* rst_n tclk test_mode scan_*}]
set_io_pin_constraint -pin_names $south -region bottom:$column_x0-[expr {$die_x1 - $die_margin}]
set groups {}
foreach interface {
    {sclk smp_data* smp_valid}
    {cmd_*}
    {meas_*}
    {rst_n tclk test_mode scan_*}
} {
    lappend groups -group_pins [lmap port [get_ports $interface] {get_name $port}]
}
place_pins -hor_layers $sample_pin_layer -ver_layers $south_pin_layer {*}$groups

check_macros
save_stage 1_floorplan
