source flow/common/setup.tcl
source flow/common/report.tcl
foreach script $level_scripts {
    source $script
}

set eco_hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

set mode $::env(ECO_MODE)
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
set input [dict get {shift 9_route capture 10_eco_shift func 10_eco_capture} $mode]
set output [dict get {shift 10_eco_shift capture 10_eco_capture func 10_eco} $mode]
load_stage $input
set_routing_layers {*}$eco_routing_layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

set block [ord::get_db_block]
set eco_dir $build/eco
file mkdir $eco_dir

# Parasitics of each corner: the nominal extraction with its capacitance scaled
# and every cut at the technology LEF's resistance. The database carries the
# cuts at a tenth of that, from the flow platform's wire estimates, and with them
# this stage read the routed partition's resistance 4.3 times low against
# sign-off's extraction; with the LEF's cuts the two agree within 1 % (run record
# "Functional ECO of release 1.2", extraction correlation).
proc lef_cut_resistances {} {
    set in [open $::platform/lef/sg13g2_tech.lef]
    set resistances {}
    set layer {}
    set cut 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set resistances $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer {}
            set cut 0
        }
    }
    close $in
    if {![dict size $resistances]} {
        stop "the technology LEF gave no cut resistance"
    }
    return $resistances
}

proc read_extracted {name} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [lef_cut_resistances] {
        [$tech findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::eco_dir/$name.spef
    set in [open $::eco_dir/$name.spef]
    set text [read $in]
    close $in
    foreach corner $::flow_corners {
        set capacitance [lindex [dict get $::corner_conditions $corner] 2]
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance PF" scaled]} {
            stop "the extraction gave no capacitance unit of 1 PF"
        }
        set out [open $::eco_dir/${name}_$corner.spef w]
        puts -nonewline $out $scaled
        close $out
        read_spef -corner $corner $::eco_dir/${name}_$corner.spef
    }
}

proc summary {label} {
    puts [format "eco: %s %s setup %.3f ns, hold %.3f ns, slew %d, capacitance %d, fanout %d" \
        $::mode $label [worst_slack -max] [worst_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    foreach corner $::flow_corners {
        puts [format "eco: %s %s %s corner setup %.3f ns, hold %.3f ns" $::mode $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}

# Capture mode alone times scan_en, so its paths to the clock gates' test enables
# and the partitions' scan enables are written out before and after repair, the
# regional gates' first.
proc report_scan_enable {label} {
    if {$::mode ne "capture"} return
    set gates [get_pins -quiet {u_clock_gate*.u_icg/SCE}]
    set all [concat [get_pins -quiet -hierarchical */SCE] [get_pins -quiet */scan_en]]
    set out $::reports/${::output}_scan_enable_$label.rpt
    file delete $out
    foreach corner $::flow_corners {
        foreach {delay pins} [list max $gates min $gates max $all min $all] {
            if {![llength $pins]} continue
            report_checks -path_delay $delay -corner $corner -from [get_ports scan_en] -to $pins \
                -format full_clock_expanded -digits 3 >> $out
        }
    }
    if {[llength $gates]} {
        foreach corner $::flow_corners {
            set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner \
                -from [get_ports scan_en] -to $gates] 0] slack]
            set hold [get_property [lindex [find_timing_paths -path_delay min -corner $corner \
                -from [get_ports scan_en] -to $gates] 0] slack]
            puts [format "eco: capture %s %s corner scan_en to the regional gates setup %.3f ns, hold %.3f ns" \
                $label $corner $setup $hold]
        }
    }
}

# master, place and orientation of every cell, and the pins of every net
proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
        }]
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# cells added, resized and removed since a snapshot
proc changes {before} {
    lassign $before cells
    set added {}
    set resized {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            lappend added $name
        } elseif {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $name
        }
    }
    set removed [lmap name [dict keys $cells] {expr {[$::block findInst $name] eq "NULL" ? $name : [continue]}}]
    return [list $added $resized $removed]
}

proc report_class {class before} {
    lassign [changes $before] added resized removed
    puts [format "eco: %s %s repair added %d cells, resized %d, removed %d" $::mode $class \
        [llength $added] [llength $resized] [llength $removed]]
    set masters {}
    foreach name $added {
        dict incr masters [[[$::block findInst $name] getMaster] getName]
    }
    foreach {master count} $masters {
        puts "eco: $::mode $class   $count $master"
    }
}

# A delay cell on the bypass input of every read-data mux behind the named
# macros, through any buffers between the macro's output and the mux. The
# bypass is timed only in the test modes, so the padding costs the functional
# read path nothing, where the hold repair's own cells after the mux would.
proc pad_bypass {macros cell} {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        stop "no cell $cell for the bypass padding"
    }
    set count 0
    foreach name $macros {
        set macro [$::block findInst $name]
        if {$macro eq "NULL"} {
            stop "no macro $name for the bypass padding"
        }
        set muxes 0
        foreach iterm [$macro getITerms] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            while {[llength $loads]} {
                set load [lindex $loads 0]
                set loads [lrange $loads 1 end]
                set inst [$load getInst]
                set cell_name [[$inst getMaster] getName]
                set pin [[$load getMTerm] getName]
                if {[string match sg13g2_buf_* $cell_name]} {
                    set out [[$inst findITerm X] getNet]
                    lappend loads {*}[lmap next [$out getITerms] {expr {[$next isInputSignal] ? $next : [continue]}}]
                    continue
                }
                if {![string match sg13g2_mux2_* $cell_name] || $pin ni {A0 A1}} {
                    stop "$name [[$iterm getMTerm] getName] reaches $pin of $cell_name [$inst getName], not a mux input"
                }
                set bypass [$inst findITerm [expr {$pin eq "A0" ? "A1" : "A0"}]]
                set net [$bypass getNet]
                set padded [odb::dbNet_create $::block bypass_pad_net_$count]
                set delay [odb::dbInst_create $::block $master bypass_pad_$count]
                $bypass disconnect
                $bypass connect $padded
                [$delay findITerm A] connect $net
                [$delay findITerm X] connect $padded
                $delay setLocation {*}[$inst getLocation]
                $delay setPlacementStatus PLACED
                incr count
                incr muxes
            }
        }
        if {!$muxes} {
            stop "no read-data mux found behind $name"
        }
    }
    puts "eco: $::mode bypass padding $count $cell on the read-data muxes of [join $macros {, }]"
}

read_extracted ${output}_before
set ::clock_tree_built 1
read_constraints $mode
summary before
set reports $build/reports
file mkdir $reports
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/${output}_hold_before.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/${output}_setup_before.rpt
report_scan_enable before

# the endpoints that the hold repair will pad
report_checks -path_delay min -slack_max $eco_hold_margin -group_path_count 10000 -endpoint_path_count 1 \
    -format end -digits 3 > $reports/${output}_hold_endpoints.rpt

# Fill comes out so that new cells find room, and every cell that is there stays
# where it is unless the repair resizes it.
set started [clock seconds]
remove_fillers
set fixed [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? [$inst getName] : [continue]}}]
set before [snapshot]
global_route -start_incremental

# The first test-mode round pads the bypass branches that the level names.
if {$mode eq "shift" && [info exists eco_bypass_macros]} {
    pad_bypass $eco_bypass_macros $eco_bypass_delay_cell
}

# each class repaired only where it misses
# The hold repair pads a path near its start. On an input port's net, whose one
# load is the input buffer, that delays every path from the port, and a
# test-mode round then slows functional paths that it cannot see; behind the
# buffer only the loads that miss are moved.
set step [snapshot]
set port_nets [get_nets -quiet -of_objects [all_inputs -no_clocks]]
if {[worst_slack -min] < $eco_hold_margin} {
    set_dont_touch $port_nets
    repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_options -skip_pin_swap -skip_gate_cloning
    unset_dont_touch $port_nets
}
report_class hold $step

set step [snapshot]
if {![info exists eco_setup_margin]} {
    set eco_setup_margin 0.0
}
if {[worst_slack -max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}
report_class setup $step

set step [snapshot]
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
    repair_design
}
report_class electrical $step

lassign [changes $before] added resized removed
set locked [lmap name $fixed {expr {$name in $resized || $name in $removed ? [continue] : [$block findInst $name]}}]
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# only the nets whose pins changed or moved lose their wires
lassign $before cells nets
set after [lindex [snapshot] 1]
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [dict get $after $name]} {
        lappend touched $net
    }
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "eco: %s %d cells added, %d resized, %d removed, %d nets routed again" $mode \
    [llength $added] [llength $resized] [llength $removed] [llength $touched]]
global_route -end_incremental

if {[llength $touched]} {
    set_thread_count $route_threads
    detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1

    # new wires can break the antenna rules again
    for {set round 1} {[check_antennas] > 0} {incr round} {
        if {$round > 3} {
            stop "antenna violations remain after three repairs"
        }
        repair_antennas $diode_cell -ratio_margin $antenna_margin
        detailed_placement
        detailed_route -output_drc $reports/${output}_drc.rpt -verbose 1
    }
    set_thread_count $thread_count

    utl::teeStringBegin
    detailed_route -check_only -output_drc $reports/${output}_check.rpt
    set text [utl::teeStringEnd]
    if {![regexp {Number of violations = (\d+)} $text -> violations]} {
        stop "the router's check gave no count of violations"
    }
    puts "eco: $mode router violations $violations"
    if {$violations > 0} {
        stop "$violations router violations, listed in $reports/${output}_check.rpt"
    }
}

filler_placement $fill_cells
global_connect
check_placement
check_supply_pins
check_antennas -report_file $reports/${output}_antenna.rpt
puts [format "eco: %s took %d s" $mode [expr {[clock seconds] - $started}]]

# the database and DEF first, since an extraction drops the router's patches
save_stage $output
if {$mode eq "func"} {
    write_def $build/$output.def
    write_verilog $build/$output.v
    write_verilog -include_pwr_gnd $build/${output}_pg.v
}

read_extracted ${output}_after
summary after
report_scan_enable after
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/${output}_hold_after.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/${output}_setup_after.rpt
