source flow/common/setup.tcl
source flow/common/report.tcl
source flow/harebell_trk/partition.tcl
load_stage 3_pdn
read_constraints func
set_parasitics
set_routing_layers -signal $routing_layers
set_thread_count $place_threads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_flop {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getName] ne $::clock_gate_cell}
}

# the flop behind a pin, through at most one buffer, inverter or gate
proc flop_behind {iterm} {
    set inst [driver_of [$iterm getNet]]
    if {$inst eq "" || [is_flop $inst]} {
        return $inst
    }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
            set source [driver_of [$input getNet]]
            if {$source ne "" && [is_flop $source]} {
                return $source
            }
        }
    }
    return ""
}

proc pin_y {iterm} {
    lassign [$iterm getAvgXY] found x y
    return $y
}

# Cells fixed by script go into the rows nearest to the point they serve, from x
# eastwards, each into the nearest row around y that still has room within the
# reach.
set rows {}
foreach row [$block getRows] {
    lappend rows $row
}
set reach [expr {round($anchor_reach * $dbu)}]
proc anchor {inst x y} {
    global rows reach cursor
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
        set box [$row getBBox]
        if {[$box xMin] > $x || [$box xMax] <= $x} continue
        set site [[$row getSite] getWidth]
        set key $row,$x
        if {![info exists cursor($key)]} {
            set cursor($key) [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
        }
        if {$cursor($key) + $width > $x + $reach || $cursor($key) + $width > [$box xMax]} continue
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        stop "no room for [$inst getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    }
    set row [lindex $best 1]
    set key $row,$x
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor($key) [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr cursor($key) $width
}

# each root mux beside its clock pin
foreach port {cclk sclk} {
    set mux ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getName] eq $clock_mux_cell} {
            set mux [$iterm getInst]
        }
    }
    if {$mux eq ""} {
        stop "no clock mux at the root of $port"
    }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [expr {max([$box xMin], [[$block getCoreArea] xMin])}]
    anchor $mux $x [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    puts "place: root mux [$mux getName] beside $port"
}

# Each partition's regional gate at its clock pin with its enable flop beside it,
# then its reset register and sample-bus registers at their pins.
set anchored 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    set name [$inst getName]
    set edge [expr {[[$inst getBBox] xMax] + round($partition_row_halo_x * $dbu)}]
    set clock_pin [$inst findITerm cclk]
    set gate [driver_of [$clock_pin getNet]]
    if {$gate eq "" || [[$gate getMaster] getName] ne $clock_gate_cell} {
        stop "the clock of $name does not come from a clock gate"
    }
    set enable [flop_behind [$gate findITerm GATE]]
    if {$enable eq ""} {
        stop "the clock gate [$gate getName] of $name has no enable flop"
    }
    anchor $gate $edge [pin_y $clock_pin]
    anchor $enable $edge [pin_y $clock_pin]
    incr anchored 2

    # The enable flop drives its gate alone, and a buffer beside it takes the
    # other readers of the enable, so that no repair puts a cell between flop and
    # gate.
    set enable_net [[$gate findITerm GATE] getNet]
    set readers {}
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
            lappend readers $iterm
        }
    }
    if {[llength $readers]} {
        set copy [odb::dbNet_create $block ${name}_enable_shared]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $enable_copy_buffer] ${name}_enable_copy]
        [$buffer findITerm A] connect $enable_net
        [$buffer findITerm X] connect $copy
        foreach iterm $readers {
            $iterm disconnect
            $iterm connect $copy
        }
        anchor $buffer $edge [pin_y $clock_pin]
        incr anchored
    }
    set_dont_touch [get_nets [$enable_net getName]]

    set registers {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match sbus_* $pin] && $pin ne "rst_n"} continue
        set flop [flop_behind $iterm]
        if {$flop eq ""} {
            puts "FLOW-WARNING: no register drives $name/$pin"
            continue
        }
        lappend registers [list [pin_y $iterm] $flop]
    }
    foreach register [lsort -integer -index 0 $registers] {
        lassign $register y flop
        if {[$flop getPlacementStatus] eq "FIRM"} continue
        anchor $flop $edge $y
        incr anchored
    }
    puts "place: $name, gate [$gate getName], enable [$enable getName], [llength $registers] registers at its pins"
}
puts "place: $anchored cells fixed beside the partitions"

global_placement -timing_driven -density $place_density -random_seed $place_seed

# scan_en is held by case analysis, so its tree needs -case_ports
repair_design -case_ports
repair_tie_fanout

# spares on the root clock net, which the tree stage hands to the top's tap
set spare_clock_net [[[$block findInst u_cclk_mux.u_mux] findITerm X] getNet]
set spare_scan_enable_net [[$block findBTerm scan_en] getNet]
source flow/common/spares.tcl
estimate_parasitics -placement

# The scan data pins stay open until the chains are stitched, so they are the
# only unconstrained endpoints allowed here. tclk reaches only the deselected
# inputs of the root muxes in functional mode and has no delay.
utl::teeStringBegin
check_setup -verbose
set text [drop_spare_warnings [utl::teeStringEnd]]
set open_scan [regexp -all -line {/SCD$} $text]
if {[regexp {There are (\d+) unconstrained endpoints} $text -> open] && $open == $open_scan} {
    regsub -all -line {^(Warning: There are \d+ unconstrained endpoints\.|.*/SCD)$} $text {} text
}
regsub {Warning: There is 1 input port missing set_input_delay\.\s+tclk\s*} $text {} text
if {[string trim $text] ne ""} {
    stop "check_setup is not clean"
}
puts "place: $open_scan scan data pins wait for the chains"
check_macros
check_supply_pins

set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/4_place_hold.rpt
report_units $reports/4_place_units.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
report_design_area
report_wns -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 4_place
write_def $build/4_place.def
