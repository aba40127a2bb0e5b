source flow/common/setup.tcl
read_db $::env(ECO_START)
source $::env(ECO_PATCH)
set_routing_layers {*}$eco_routing_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# pins of every net, to find the nets that the patch touches
proc net_pins {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
        }]
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

set started [clock seconds]
remove_fillers
set out [open $build/eco_start_cells.txt w]
puts $out [join [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? [$inst getName] : [continue]}}] \n]
close $out
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set start_nets [net_pins]
global_route -start_incremental

# The database keeps the brackets of a flop's name escaped, as the netlist had
# them, and the extraction and timing of sign-off name cells that way.
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [database_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        stop "the patch names $name, which the database lacks"
    }
    return $inst
}

# A port's signal is taken behind its input buffer, where it has one.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

proc patch_net {spec} {
    lassign $spec kind name pin
    switch $kind {
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
        }
        port {
            set net [port_net $name]
        }
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                stop "the patch names net $name, which the database lacks"
            }
        }
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_[regsub -all {\W} $name _]_$pin"]
                $iterm connect $net
            }
        }
    }
    return $net
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        stop "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# copied cells, added flops as scan flops, and added clock gates
set added {}
foreach row $patch_cells {
    lassign $row name master
    lappend added [odb::dbInst_create $block [$db findMaster $master] $name]
}
set added_flops {}
foreach row $patch_flops {
    lassign $row name master output gate
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] [database_name $name]]
    attach $flop Q [patch_net [list new $output]]
    lappend added $flop
    lappend added_flops $flop
}
set gate_master [$db findMaster $clock_gate_cell]
set added_gates {}
foreach row $patch_gates {
    lassign $row name flops
    set gate [odb::dbInst_create $block $gate_master $name]
    attach $gate GCLK [odb::dbNet_create $block "${name}_clock"]
    lappend added $gate
    lappend added_gates $gate
}

# the copied cones' pins, then the data pins and gate enables that read them
foreach row $patch_pins {
    lassign $row name pin kind net_name net_pin
    attach [find_inst $name] $pin [patch_net [list $kind $net_name $net_pin]]
}
foreach row $patch_sinks {
    lassign $row name pin kind net_name net_pin
    attach [find_inst $name] $pin [patch_net [list $kind $net_name $net_pin]]
}

# flops behind a gate of the patch, and flops that leave their old gate
foreach row $patch_gates {
    lassign $row name flops
    set clock [[[find_inst $name] findITerm GCLK] getNet]
    foreach flop $flops {
        attach [find_inst $flop] CLK $clock
    }
}
set ungated {}
foreach row $patch_moves {
    lassign $row flop gate old_gate
    if {$gate eq "" && $old_gate ne ""} {
        lappend ungated [find_inst $flop]
    }
}

# Added cells start at the mean place of the placed cells on their nets, in a
# few rounds so that cells behind other added cells follow them; the detailed
# placement then finds each a legal site beside that point.
proc centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pins [$net getITerms]
        if {[llength $pins] > 40} continue
        foreach other $pins {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set core [$block getCoreArea]
for {set round 0} {$round < 6} {incr round} {
    set unplaced 0
    foreach inst $added {
        if {$inst in $added_gates} continue
        set place [centre $inst]
        if {![llength $place]} {
            incr unplaced
            continue
        }
        $inst setLocation {*}$place
        $inst setPlacementStatus PLACED
    }
    if {!$unplaced} break
}
if {$unplaced} {
    stop "$unplaced added cells have no placed neighbour"
}

# each added gate at the middle of its flops, and its clock, test enable and the
# flops' reset and test enable from the nearest cells of the start database
proc nearest {inst master_pattern pin} {
    lassign [$inst getLocation] x y
    set best {}
    set best_distance {}
    foreach other [$::block getInsts] {
        if {![string match $master_pattern [[$other getMaster] getName]]} continue
        if {[string match eco_* [$other getName]] || $other in $::added} continue
        set net [[$other findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
set clock_leaf_buffer sg13g2_buf_8

# A gate whose flops of the start database lie apart is split, so that no
# gate drives flops more than 30 um from the first of its group: one weak gate
# over spread flops broke the clock slew limit.
set split_gates {}
foreach gate $added_gates {
    set flops [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getInst] ni $added ? [$iterm getInst] : [continue]}
    }]
    set part 0
    while {[llength $flops]} {
        lassign [[lindex $flops 0] getLocation] sx sy
        set near [lmap flop $flops {
            lassign [$flop getLocation] x y
            expr {abs($x - $sx) + abs($y - $sy) <= 30 * $dbu ? $flop : [continue]}
        }]
        set flops [lmap flop $flops {expr {$flop in $near ? [continue] : $flop}}]
        if {!$part} {
            incr part
            continue
        }
        set clone [odb::dbInst_create $block $gate_master "[$gate getName]_$part"]
        attach $clone GATE [[$gate findITerm GATE] getNet]
        attach $clone GCLK [odb::dbNet_create $block "[$gate getName]_${part}_clock"]
        foreach flop $near {
            attach $flop CLK [[$clone findITerm GCLK] getNet]
        }
        lappend split_gates $clone
        lappend added $clone
        incr part
    }
}
set added_gates [concat $added_gates $split_gates]
puts "eco: [llength $split_gates] gates added where a gate's flops lie apart"

foreach gate $added_gates {
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs]} {
        $gate setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    } else {
        $gate setLocation {*}[centre $gate]
    }
    $gate setPlacementStatus PLACED
}
# The reset and test enable of added flops and gates come through buffers of
# their own, eight loads each, fed from the buffer tree one level above the
# nearest flop's net where that has room, since the nets at the flops are full.
proc signal_leaves {sinks pin master_pattern} {
    set sinks [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $sinks]
    set count 0
    for {set first 0} {$first < [llength $sinks]} {incr first 8} {
        set group [lrange $sinks $first [expr {$first + 7}]]
        set near [nearest [lindex $group [expr {[llength $group] / 2}]] $master_pattern $pin]
        set source $near
        foreach iterm [$near getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                set above [[$driver findITerm A] getNet]
                if {[llength [$above getITerms]] - 1 < 8} {
                    set source $above
                }
            }
        }
        set xs [lmap inst $group {lindex [$inst getLocation] 0}]
        set ys [lmap inst $group {lindex [$inst getLocation] 1}]
        set name "eco_[string tolower $pin]_buffer_$count"
        set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_2] $name]
        $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $buffer setPlacementStatus PLACED
        attach $buffer A $source
        set net [odb::dbNet_create $::block "${name}_net"]
        attach $buffer X $net
        foreach inst $group {
            attach $inst $pin $net
        }
        lappend ::added $buffer
        incr count
    }
}
signal_leaves $added_flops RESET_B sg13g2_sdfrbp*
signal_leaves [concat $added_flops $added_gates] SCE sg13g2_sdfrbp*

foreach flop $added_flops {
    if {[[$flop findITerm CLK] getNet] eq "NULL"} {
        lappend ungated $flop
    }
}

# Each added gate and flop that runs ungated takes its clock from a buffer
# beside the nearest leaf of the tree that drives fewer than the fanout limit
# of 8, up to four sinks a buffer, so that it arrives with its neighbours and the
# leaf's own loads keep their slew (106 of the partition's 200 leaves have room).
proc nearest_leaf {inst} {
    lassign [$inst getLocation] x y
    set best {}
    set best_distance {}
    foreach leaf $::tree_leaves {
        if {[dict get $::leaf_room $leaf] <= 0} continue
        lassign [$leaf getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}
set tree_leaves [lmap inst [$block getInsts] {expr {[string match clkbuf_leaf_* [$inst getName]] ? $inst : [continue]}}]
set leaf_room {}
foreach leaf $tree_leaves {
    dict set leaf_room $leaf [expr {8 - ([llength [[[$leaf findITerm X] getNet] getITerms]] - 1)}]
}
set leaf_sinks {}
foreach sink [concat $added_gates $ungated] {
    set leaf {}
    foreach candidate [dict keys $leaf_sinks] {
        if {[llength [dict get $leaf_sinks $candidate]] < 4 && $candidate eq [nearest_leaf $sink]} {
            set leaf $candidate
        }
    }
    if {$leaf eq ""} {
        set leaf [nearest_leaf $sink]
        if {$leaf eq ""} {
            stop "no leaf of the clock tree has room for [$sink getName]"
        }
        dict incr leaf_room $leaf -1
    }
    dict lappend leaf_sinks $leaf $sink
}
# A buffer that sits beside a leaf whose own driver net has room hangs from that
# net, a sibling of the leaf with the leaf's cell, so its sinks arrive with the
# leaf's; otherwise it hangs from the leaf and adds a stage.
set count 0
set siblings 0
dict for {leaf sinks} $leaf_sinks {
    set name "eco_clock_buffer_$count"
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] - 1 < 8} {
        set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
        set source $parent
        incr siblings
    } else {
        set buffer [odb::dbInst_create $block [$db findMaster $clock_leaf_buffer] $name]
        set source [[$leaf findITerm X] getNet]
    }
    lassign [$leaf getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    attach $buffer A $source
    set net [odb::dbNet_create $block "${name}_net"]
    attach $buffer X $net
    foreach sink $sinks {
        attach $sink CLK $net
    }
    lappend added $buffer
    incr count
}
puts "eco: $count clock buffers beside the tree's leaves ($siblings of them siblings of a leaf) for [llength $added_gates] gates and [llength $ungated] ungated flops"

# Each added flop joins a chain just ahead of the nearest flop of the start
# database, so the chains keep their order by location.
set scan_masters [dict values $scan_twins]
foreach flop $added_flops {
    lassign [$flop getLocation] x y
    set best {}
    set best_distance {}
    foreach other [$block getInsts] {
        if {[[$other getMaster] getName] ni $scan_masters || $other in $added_flops} continue
        if {[[$other findITerm SCD] getNet] eq "NULL"} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    set scan_input [$best findITerm SCD]
    set chain_net [$scan_input getNet]
    attach $flop SCD $chain_net
    $scan_input disconnect
    $scan_input connect [[$flop findITerm Q] getNet]
}

# Gates whose every output is unread are swept, again until none is left; a flop,
# a macro or a cell without outputs stays.
proc sweep {} {
    set removed {}
    while 1 {
        set dead {}
        foreach inst [$::block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} continue
            if {[string match *dfr* [$master getName]] || [string match *dll* [$master getName]]} continue
            set outputs 0
            set read 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                incr outputs
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                    incr read
                }
            }
            if {$outputs && !$read} {
                lappend dead $inst
            }
        }
        if {![llength $dead]} break
        foreach inst $dead {
            lappend removed "[$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$::block getNets] {
        if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    return $removed
}
set removed [sweep]
set out [open $reports/eco_removed.txt w]
puts $out [join $removed \n]
close $out

# Only added cells move: every other cell is locked while the placer spreads the
# added ones from their first places into the room that the swept cones left,
# and the detailed placement legalizes them.
set added [lmap inst $added {expr {[$block findInst [$inst getName]] ne "NULL" ? $inst : [continue]}}]
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# each added gate is placed as one cluster with its flops, which it drives
# directly within the clock slew limit
foreach gate $added_gates {
    set members [list [$gate getName]]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend members [[$iterm getInst] getName]
        }
    }
    placement_cluster [get_cells $members]
}
set_thread_count $place_threads
global_placement -incremental -density $place_density -random_seed $place_seed
set_thread_count $thread_count
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# cells added, resized and removed against the start, and nets routed again
set count_added 0
set count_resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        incr count_added
    } elseif {[dict get $start_cells $name] ne [[$inst getMaster] getName]} {
        incr count_resized
    }
}
set after_nets [net_pins]
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [dict get $after_nets $name]} {
        lappend touched $net
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "eco: patch %d cells added, %d resized, %d removed, %d nets routed again" \
    $count_added $count_resized [llength $removed] [llength $touched]]
global_route -end_incremental

set_thread_count $route_threads
detailed_route -output_drc $reports/9_patch_drc.rpt -verbose 1
for {set round 1} {[check_antennas] > 0} {incr round} {
    if {$round > 3} {
        stop "antenna violations remain after three repairs"
    }
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $reports/9_patch_drc.rpt -verbose 1
}
set_thread_count $thread_count

utl::teeStringBegin
detailed_route -check_only -output_drc $reports/9_patch_check.rpt
set text [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $text -> violations]} {
    stop "the router's check gave no count of violations"
}
puts "eco: patch router violations $violations"
if {$violations > 0} {
    stop "$violations router violations, listed in $reports/9_patch_check.rpt"
}

filler_placement $fill_cells
global_connect
check_placement
check_supply_pins
check_antennas -report_file $reports/9_patch_antenna.rpt
puts [format "eco: patch took %d s" [expr {[clock seconds] - $started}]]

save_stage 9_patch
write_def $build/9_patch.def
write_verilog $build/9_patch.v
