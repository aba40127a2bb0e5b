# Spare cell clusters for later metal-only changes, created on the globally
# placed design before the chains are stitched. Sourced by the level's first
# placement, with spare_clock_net and spare_scan_enable_net set to the nets that
# the cluster's clock gate takes.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster contents: role, master, and the tie net of each input
set spare_cells {
    flop0 sg13g2_sdfrbpq_1 {RESET_B high0 D low0}
    tiehi0 sg13g2_tiehi {}
    tielo0 sg13g2_tielo {}
    gate0 sg13g2_slgcp_1 {}
    mux0 sg13g2_mux2_1 {A0 low1 A1 low1 S high1}
    delay0 sg13g2_dlygate4sd3_1 {A low0}
    xor0 sg13g2_xor2_1 {A low1 B low1}
    flop1 sg13g2_sdfrbpq_1 {RESET_B high0 D low0}
    tiehi1 sg13g2_tiehi {}
    tielo1 sg13g2_tielo {}
    buf0 sg13g2_buf_4 {A low0}
    nand0 sg13g2_nand2_2 {A high0 B high0}
    nand1 sg13g2_nand2_2 {A high0 B high0}
    nor0 sg13g2_nor2_2 {A low1 B low1}
    nor1 sg13g2_nor2_2 {A low1 B low1}
    a21oi0 sg13g2_a21oi_1 {A1 high1 A2 high1 B1 high1}
    o21ai0 sg13g2_o21ai_1 {A1 high1 A2 high1 B1 high1}
    inv0 sg13g2_inv_2 {A low0}
    inv1 sg13g2_inv_2 {A low0}
}
set spare_ties {high0 {tiehi0 L_HI} high1 {tiehi1 L_HI} low0 {tielo0 L_LO} low1 {tielo1 L_LO}}
set spare_rows {{flop0 tiehi0 tielo0} {gate0 mux0 delay0 xor0} {flop1 tiehi1 tielo1}
    {buf0 nand0 nand1 nor0 nor1 a21oi0 o21ai0 inv0 inv1}}
set spare_free {flop0 flop1 gate0}
set spare_masters {}
foreach {role master inputs} $spare_cells {
    dict set spare_masters $role $master
}

proc spare_halo {master} {
    foreach {pattern halo} $::spare_halos {
        if {[string match $pattern $master]} {
            return $halo
        }
    }
    return {0.0 0.0}
}

# The channels between vertically adjacent partitions carry only the top's
# repeaters, so they get no cluster.
proc spare_excluded_areas {} {
    set areas {}
    if {![llength $::spare_channels]} {
        return $areas
    }
    lassign $::spare_channels master halo_x
    set stack {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend stack [list [[$inst getBBox] yMin] $inst]
        }
    }
    set stack [lmap entry [lsort -integer -index 0 $stack] {lindex $entry 1}]
    foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
        set below [$lower getBBox]
        set above [$upper getBBox]
        lappend areas channel_[$lower getName]_[$upper getName] [list \
            [expr {min([$below xMin], [$above xMin])}] [$below yMax] \
            [expr {max([$below xMax], [$above xMax]) + round($halo_x * $::dbu)}] [$above yMin]]
    }
    return $areas
}

# row pieces minus the macros with their halos, the hard blockages and the
# excluded areas, as {y0 y1 x0 x1} in database units
proc spare_subtract {pieces box} {
    lassign $box bx0 by0 bx1 by1
    set result {}
    foreach piece $pieces {
        lassign $piece y0 y1 x0 x1
        if {$y1 <= $by0 || $y0 >= $by1 || $x1 <= $bx0 || $x0 >= $bx1} {
            lappend result $piece
            continue
        }
        if {$x0 < $bx0} {
            lappend result [list $y0 $y1 $x0 $bx0]
        }
        if {$x1 > $bx1} {
            lappend result [list $y0 $y1 $bx1 $x1]
        }
    }
    return $result
}

set spare_pieces {}
set spare_site_width 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_pieces [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    set spare_site_width [[$row getSite] getWidth]
    set spare_row_height [[$row getSite] getHeight]
}
foreach spare_inst [$block getInsts] {
    if {![[$spare_inst getMaster] isBlock]} continue
    set box [$spare_inst getBBox]
    lassign [spare_halo [[$spare_inst getMaster] getName]] halo_x halo_y
    set halo_x [expr {round($halo_x * $dbu)}]
    set halo_y [expr {round($halo_y * $dbu)}]
    set spare_pieces [spare_subtract $spare_pieces [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set spare_pieces [spare_subtract $spare_pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}
set spare_excluded [spare_excluded_areas]
foreach {name box} $spare_excluded {
    set spare_pieces [spare_subtract $spare_pieces $box]
}

# Rows whose pieces run between the same ends join into one rectangle of the
# standard-cell area.
set spare_regions {}
foreach piece [lsort -integer -index 0 [lsort -integer -index 2 $spare_pieces]] {
    lassign $piece y0 y1 x0 x1
    set joined 0
    for {set index 0} {$index < [llength $spare_regions]} {incr index} {
        lassign [lindex $spare_regions $index] rx0 ry0 rx1 ry1
        if {$rx0 == $x0 && $rx1 == $x1 && $ry1 == $y0} {
            lset spare_regions $index 3 $y1
            set joined 1
            break
        }
    }
    if {!$joined} {
        lappend spare_regions [list $x0 $y0 $x1 $y1]
    }
}

# Each rectangle takes the fewest grid points whose cells leave no site farther
# than the reach from their centre, the squarest such grid where several tie.
set spare_reach_units [expr {$spare_reach * $dbu}]
set spare_points {}
set spare_covered {}
set spare_skipped {}
set spare_cluster_width [expr {28.8 * $dbu}]
foreach spare_region $spare_regions {
    lassign $spare_region x0 y0 x1 y1
    set width [expr {double($x1 - $x0)}]
    set height [expr {double($y1 - $y0)}]
    if {$width < $spare_cluster_width || $height < 4 * $spare_row_height} {
        lappend spare_skipped $spare_region
        continue
    }
    set spare_best ""
    for {set grid_columns 1} {$grid_columns <= 40} {incr grid_columns} {
        for {set grid_rows 1} {$grid_rows <= 40} {incr grid_rows} {
            set pitch_x [expr {$width / $grid_columns}]
            set pitch_y [expr {$height / $grid_rows}]
            if {hypot($pitch_x, $pitch_y) / 2 > $spare_reach_units} continue
            set key [list [expr {$grid_columns * $grid_rows}] [expr {abs($pitch_x - $pitch_y)}] $grid_columns $grid_rows]
            if {$spare_best eq "" || [lindex $key 0] < [lindex $spare_best 0] ||
                ([lindex $key 0] == [lindex $spare_best 0] && [lindex $key 1] < [lindex $spare_best 1])} {
                set spare_best $key
            }
            break
        }
    }
    lassign $spare_best count spread grid_columns grid_rows
    set spare_name region_[expr {[llength $spare_covered] / 2}]
    lappend spare_covered $spare_name $spare_region
    for {set column 0} {$column < $grid_columns} {incr column} {
        for {set row 0} {$row < $grid_rows} {incr row} {
            lappend spare_points [list [expr {$x0 + ($column + 0.5) * $width / $grid_columns}] \
                [expr {$y0 + ($row + 0.5) * $height / $grid_rows}] $spare_name]
        }
    }
    puts [format "spares: %s %.2f x %.2f um at (%.2f, %.2f), %d x %d grid, pitch %.1f x %.1f um" $spare_name \
        [expr {$width / $dbu}] [expr {$height / $dbu}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        $grid_columns $grid_rows [expr {$width / $grid_columns / $dbu}] [expr {$height / $grid_rows / $dbu}]]
}
foreach spare_region $spare_skipped {
    lassign $spare_region x0 y0 x1 y1
    puts [format "spares: no cluster in the piece (%.2f, %.2f) to (%.2f, %.2f) um, too small for one" \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# grid rows and columns: coordinates within 10 um of each other share an index
proc spare_grid_index {values} {
    set index -1
    set last ""
    set indices {}
    foreach value [lsort -real -unique $values] {
        if {$last eq "" || $value - $last > 10000} {
            incr index
        }
        dict set indices $value $index
        set last $value
    }
    return $indices
}
set spare_row_index [spare_grid_index [lmap point $spare_points {lindex $point 1}]]
set spare_column_index [spare_grid_index [lmap point $spare_points {lindex $point 0}]]

# A cluster takes four adjacent rows around its point, with a site between
# cells, and moves in steps of its own size until it meets no fixed cell.
set spare_cluster_sites 0
foreach row $spare_rows {
    set sites [expr {[llength $row] - 1}]
    foreach role $row {
        set master [$db findMaster [dict get $spare_masters $role]]
        incr sites [expr {[$master getWidth] / $spare_site_width}]
    }
    set spare_cluster_sites [expr {max($spare_cluster_sites, $sites)}]
}
set spare_cluster_span [expr {$spare_cluster_sites * $spare_site_width}]

set spare_fixed {}
foreach spare_inst [$block getInsts] {
    if {[[$spare_inst getMaster] isBlock] || [$spare_inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$spare_inst getBBox]
    lappend spare_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_row_at {y x0 x1} {
    foreach piece $::spare_pieces {
        lassign $piece py0 py1 px0 px1
        if {$py0 == $y && $px0 <= $x0 && $px1 >= $x1} {
            return 1
        }
    }
    return 0
}

proc spare_free_block {x0 y0 x1 y1} {
    for {set y $y0} {$y < $y1} {incr y $::spare_row_height} {
        if {![spare_row_at $y $x0 $x1]} {
            return 0
        }
    }
    foreach box [concat $::spare_fixed $::spare_taken] {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
            return 0
        }
    }
    return 1
}

set spare_row_ys [lsort -integer -unique [lmap piece $spare_pieces {lindex $piece 0}]]
set spare_taken {}
set spare_clusters {}
foreach spare_point $spare_points {
    lassign $spare_point x y point_region
    set spare_name spare_r[dict get $spare_row_index $y]_c[dict get $spare_column_index $x]
    set spare_origin_x [expr {round(($x - $spare_cluster_span / 2.0) / $spare_site_width) * $spare_site_width}]
    set spare_origin_y ""
    foreach row_y $spare_row_ys {
        if {$spare_origin_y eq "" || abs($row_y + 2 * $spare_row_height - $y) < abs($spare_origin_y + 2 * $spare_row_height - $y)} {
            set spare_origin_y $row_y
        }
    }
    set spare_found ""
    foreach step {0 1 2 3 4 5 6} {
        set spare_moves {}
        for {set dx -$step} {$dx <= $step} {incr dx} {
            for {set dy -$step} {$dy <= $step} {incr dy} {
                if {max(abs($dx), abs($dy)) == $step} {
                    lappend spare_moves [list [expr {hypot($dx * $spare_cluster_span, $dy * 4 * $spare_row_height)}] $dx $dy]
                }
            }
        }
        foreach move [lsort -real -index 0 $spare_moves] {
            lassign $move distance dx dy
            set bx [expr {$spare_origin_x + $dx * $spare_cluster_span}]
            set by [expr {$spare_origin_y + $dy * 4 * $spare_row_height}]
            if {[spare_free_block $bx $by [expr {$bx + $spare_cluster_span}] [expr {$by + 4 * $spare_row_height}]]} {
                set spare_found [list $bx $by]
                break
            }
        }
        if {$spare_found ne ""} break
    }
    if {$spare_found eq ""} {
        stop "no room for $spare_name near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
    }
    lassign $spare_found bx by
    lappend spare_taken [list $bx $by [expr {$bx + $spare_cluster_span}] [expr {$by + 4 * $spare_row_height}]]
    lappend spare_clusters [list $spare_name $x $y $point_region $bx $by]
}

# cells, ties and clock
set spare_count 0
set spare_area 0.0
set spare_listing {}
foreach spare_cluster $spare_clusters {
    lassign $spare_cluster spare_name x y region bx by
    set spare_nets {}
    foreach {tie driver} $spare_ties {
        set net [odb::dbNet_create $block ${spare_name}_$tie]
        dict set spare_nets $tie $net
    }
    set spare_clock [odb::dbNet_create $block ${spare_name}_clock]
    foreach {role master_name inputs} $spare_cells {
        set spare_inst [odb::dbInst_create $block [$db findMaster $master_name] ${spare_name}_$role]
        dict set spare_instances $role $spare_inst
        foreach {pin tie} $inputs {
            [$spare_inst findITerm $pin] connect [dict get $spare_nets $tie]
        }
        incr spare_count
        set spare_area [expr {$spare_area + [master_area [$spare_inst getMaster]]}]
        lappend spare_listing [list cell ${spare_name}_$role $master_name $spare_name]
    }
    dict for {tie driver} $spare_ties {
        lassign $driver role pin
        [[dict get $spare_instances $role] findITerm $pin] connect [dict get $spare_nets $tie]
    }
    # The gate's enable is on scan_en as well, not tied low: the timer reads a
    # gate whose enable is constant 0 as closed whatever its test enable holds,
    # and would leave the flops' shift paths untimed. The gate opens in shift
    # alone either way.
    set spare_gate [dict get $spare_instances gate0]
    [$spare_gate findITerm CLK] connect $spare_clock_net
    [$spare_gate findITerm GATE] connect $spare_scan_enable_net
    [$spare_gate findITerm SCE] connect $spare_scan_enable_net
    [$spare_gate findITerm GCLK] connect $spare_clock
    foreach role {flop0 flop1} {
        set spare_flop [dict get $spare_instances $role]
        [$spare_flop findITerm CLK] connect $spare_clock
        [$spare_flop findITerm SCE] connect $spare_scan_enable_net
    }

    set row_y $by
    foreach roles $spare_rows {
        set row_orient ""
        foreach row [$block getRows] {
            if {[[$row getBBox] yMin] == $row_y} {
                set row_orient [$row getOrient]
                break
            }
        }
        set spare_cursor $bx
        foreach role $roles {
            set spare_inst [dict get $spare_instances $role]
            $spare_inst setOrient $row_orient
            $spare_inst setLocation $spare_cursor $row_y
            $spare_inst setPlacementStatus FIRM
            set spare_cursor [expr {$spare_cursor + [[$spare_inst getMaster] getWidth] + $spare_site_width}]
        }
        incr row_y $spare_row_height
    }

    # repair and buffer removal must leave the spares as drawn; the tree builder
    # connects the flops and their gate, so those stay free
    foreach {role master_name inputs} $spare_cells {
        if {$role ni $spare_free} {
            [dict get $spare_instances $role] setDoNotTouch 1
        }
    }
    dict for {tie net} $spare_nets {
        $net setDoNotTouch 1
    }
}
global_connect

file mkdir $build/reports
set spare_out [open $build/reports/spares.tsv w]
puts $spare_out "# spare cell clusters, written by the first placement (flow/common/spares.tcl); um"
foreach {region box} $spare_covered {
    puts $spare_out [join [concat region $region [lmap value $box {format %.2f [expr {$value / double($dbu)}]}]] \t]
}
foreach {area box} $spare_excluded {
    puts $spare_out [join [concat excluded $area [lmap value $box {format %.2f [expr {$value / double($dbu)}]}]] \t]
}
foreach spare_cluster $spare_clusters {
    lassign $spare_cluster spare_name x y region
    puts $spare_out [join [list cluster $spare_name [format %.2f [expr {$x / $dbu}]] [format %.2f [expr {$y / $dbu}]] $region] \t]
}
foreach line $spare_listing {
    puts $spare_out [join $line \t]
}
close $spare_out
foreach {area box} $spare_excluded {
    puts [format "spares: %s excluded, (%.2f, %.2f) to (%.2f, %.2f) um" $area {*}[lmap value $box {expr {$value / double($dbu)}}]]
}
puts [format "spares: %d clusters, %d cells, %.1f um2" [llength $spare_clusters] $spare_count $spare_area]
