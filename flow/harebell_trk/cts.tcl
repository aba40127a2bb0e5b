source flow/common/setup.tcl
source flow/common/report.tcl
source flow/harebell_trk/partition.tcl
source flow/harebell_trk/clocks.tcl
load_stage 6_place
read_constraints func
set_parasitics
set_routing_layers -signal $routing_layers -clock $trunk_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

find_regional_gates
set gate_places {}
foreach gate $regional_gates {
    lassign [[[$block findInst $gate] findITerm CLK] getAvgXY] found x y
    lappend gate_places [list $gate $x $y]
}

set root_mux [$block findInst u_cclk_mux.u_mux]
set root_net [[$root_mux findITerm X] getNet]
set trunk_cells {}
set trunk_nets {}

proc trunk_buffer {name input x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $::trunk_buffer] $name]
    set output [odb::dbNet_create $::block ${name}_out]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $output setSigType CLOCK
    set site [[[lindex [$::block getRows] 0] getSite] getWidth]
    $inst setLocation [expr {round(($x - [[$inst getMaster] getWidth] / 2) / $site) * $site}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::trunk_cells $name
    lappend ::trunk_nets ${name}_out
    return $output
}

# a straight run from (x, y0) to (x, y1) with a buffer at its start and repeaters
# every trunk_step, at most
proc trunk_run {name input x y0 y1} {
    set length [expr {abs($y1 - $y0)}]
    set segments [expr {max(1, round($length / ($::trunk_step * $::dbu)))}]
    set net $input
    for {set index 0} {$index < $segments} {incr index} {
        set y [expr {$y0 + ($y1 - $y0) * $index / double($segments)}]
        set net [trunk_buffer ${name}_$index $net $x $y]
    }
    return $net
}

# Each node splits its gates in two by height, and each half gets a run of like
# buffers to its own middle, so that all branches of a level are equal.
proc trunk_node {name net x y places} {
    if {[llength $places] == 1} {
        lassign [lindex $places 0] gate
        [[$::block findInst $gate] findITerm CLK] connect $net
        return
    }
    set half [expr {[llength $places] / 2}]
    foreach side {south north} part [list [lrange $places 0 [expr {$half - 1}]] [lrange $places $half end]] {
        set middle [expr {([lindex $part 0 2] + [lindex $part end 2]) / 2.0}]
        set branch [trunk_run ${name}_$side $net $x $y $middle]
        trunk_node ${name}_$side $branch $x $middle $part
    }
}

set places [lsort -real -index 2 $gate_places]
set spine_x [expr {[tcl::mathfunc::max {*}[lmap place $places {lindex $place 1}]] + $trunk_offset * $dbu}]
set center_y [expr {([lindex $places 1 2] + [lindex $places 2 2]) / 2.0}]
foreach gate $regional_gates {
    [[$block findInst $gate] findITerm CLK] disconnect
}

# The top's own leaves, the ring's read port and the dump buffer leave the root
# for a tap at the trunk's centre, from which their tree is built.
set top_sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] ne $root_mux} {
        lappend top_sinks $iterm
    }
}
lassign [[$root_mux findITerm X] getAvgXY] found x root_y
set spine [trunk_run trunk_spine $root_net $spine_x $root_y $center_y]
trunk_node trunk $spine $spine_x $center_y $places
set top_tap [trunk_buffer trunk_top $spine $spine_x $center_y]
foreach iterm $top_sinks {
    $iterm disconnect
    $iterm connect $top_tap
}
puts "trunk: [llength $trunk_cells] buffers from [$root_mux getName] to [llength $regional_gates] regional gates, [llength $top_sinks] top sinks on the tap"

detailed_placement
foreach name $trunk_cells {
    [$block findInst $name] setPlacementStatus FIRM
}
estimate_parasitics -placement

# The nets behind the top's own clock gates get their trees first. The tree on
# the tap then counts the time behind each gate, as it does behind a partition
# pin. Liberty bars a fanout over 8 on clock nets too, so the leaf clusters stop
# at 8.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && [$inst getName] ni $regional_gates} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
if {[llength $gated_nets]} {
    clock_tree_synthesis -clk_nets $gated_nets \
        -sink_clustering_size $cts_cluster_size \
        -sink_clustering_max_diameter $cts_cluster_diameter \
        {*}[tree_options plain]
}
puts "cts: [llength $gated_nets] nets behind the top's own clock gates"

# Only the tap and sclk get trees, so the trunk stays as it is built.
set sample_net [[[$block findInst u_sclk_mux.u_mux] findITerm X] getNet]
clock_tree_synthesis -clk_nets [list trunk_top_out [$sample_net getName]] \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}[tree_options plain]
estimate_parasitics -placement

# The top's leaves wait for the partitions' leaves: buffers go between the trunk
# and the tap until the mean arrival at the top's leaves is within half a buffer
# of that at the partitions' leaves, at the slow corner.
set padding 0
while 1 {
    set gap [expr {[mean [partition_leaves slow]] - [mean [top_leaves cclk slow]]}]
    if {$padding} {
        set step [expr {$last_gap - $gap}]
    }
    if {$gap < 0 || ($padding && $gap < $step / 2)} break
    if {$padding >= $trunk_padding_limit} {
        stop "the top's leaves are still [format %.3f $gap] ns early after $padding buffers"
    }
    set load [[$block findInst trunk_top] findITerm A]
    lassign [$load getAvgXY] found x y
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins trunk_top/A] \
        -buffer_name trunk_delay -net_name trunk_delayed \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 20.0}]]
    set last_gap $gap
    incr padding
    estimate_parasitics -placement
}
puts [format "trunk: %d buffers ahead of the tap, the top's leaves %.3f ns from the partitions' at the slow corner" $padding $gap]

# In the test modes tclk reaches the sclk tree through its root mux at the west
# edge, well ahead of the cclk tree's leaves. With scan_en timed in capture mode
# every flop is a port register, which must lie within 3 % of tclk's period
# (1.2 ns) of their mean arrival. The sclk tree therefore starts behind a few
# buffers past its root mux, never at the mux. Their number is set from the
# routed reading, because this stage's estimate of tclk's long route to the mux
# is 1.1 ns off.
set sample_mux [$block findInst u_sclk_mux.u_mux]
for {set count 0} {$count < $sample_delay_buffers} {incr count} {
    set loads [lmap iterm [[[$sample_mux findITerm X] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
    }]
    lassign [[$sample_mux findITerm X] getAvgXY] found x y
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $loads] \
        -buffer_name sample_delay -net_name sample_delayed \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 10.0}]]
}
estimate_parasitics -placement
puts "sclk: $sample_delay_buffers buffers past the root mux"
detailed_placement

# the trunk kept from repair, up to the tap, whose net now carries the tree
set_dont_touch [get_cells trunk_*]
if {$sample_delay_buffers} {
    set_dont_touch [get_cells sample_delay*]
}
set_dont_touch [get_nets [concat [$root_net getName] [lrange $trunk_nets 0 end-1]]]
estimate_parasitics -placement
report_clock_targets tree

# port budgets against the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supply_pins
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/7_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/7_cts_hold.rpt
report_units $reports/7_cts_units.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_cts_electrical.rpt
report_clock_targets 7_cts
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 7_cts
