source checks/flat.tcl
set mode func
set ::clock_tree_built 1
read_sdc constraints/harebell_trk/func.sdc
set_propagated_clock [all_clocks]

# regional gates: the top's clock gate above each partition's flops
set block [ord::get_db_block]
set regional {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [is_top_level $inst]} continue
    set copy [lindex [split [$inst getName] /] 0]
    if {[dict exists $regional $copy]} continue
    foreach gate [lindex [clock_path [$inst findITerm CLK]] 0] {
        if {[is_top_level $gate]} {
            dict set regional $copy [$gate getName]
            break
        }
    }
}

set out [open $::env(CHECK_OUT) w]
proc record {figure value detail} {
    puts $::out [format "%s\t%s\t%.4f\t%s" $::corner $figure $value $detail]
}

# the enable of each regional gate, with the derates
foreach copy $partitions {
    if {![dict exists $regional $copy]} {
        record gate_missing_$copy 0 "no clock gate of the top above $copy"
        continue
    }
    set gate [dict get $regional $copy]
    set enable [get_pins $gate/GATE]
    record enable_setup_$copy [get_property $enable slack_max] $gate/GATE
    record enable_hold_$copy [get_property $enable slack_min] $gate/GATE
}

# Arrivals are taken without the 5 % derates, which would count into every skew
# twice. The enable slacks above keep them.
unset_timing_derate

# insertion and skew of each clock at every flop and SRAM clock pin
foreach clock {cclk sclk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {$clock ni [lmap other [get_property $pin clocks] {get_name $other}]} continue
        set name [get_full_name $pin]
        set inst [get_full_name [$pin instance]]
        set region [expr {[string first / $inst] > 0 ? [lindex [split $inst /] 0] : "top"}]
        dict lappend arrivals $region [list [get_property $pin arrival_max_rise] $name]
    }
    set all {}
    dict for {region list} $arrivals {
        set list [lsort -real -index 0 $list]
        lappend all {*}$list
        lassign [lindex $list 0] early early_pin
        lassign [lindex $list end] late late_pin
        record ${clock}_sinks_$region [llength $list] ""
        record ${clock}_skew_$region [expr {$late - $early}] "$early_pin $late_pin"
    }
    set all [lsort -real -index 0 $all]
    lassign [lindex $all 0] early early_pin
    lassign [lindex $all end] late late_pin
    record ${clock}_insertion $late $late_pin
    record ${clock}_skew [expr {$late - $early}] "$early_pin $late_pin"
}

# trunk arrival at each regional gate
dict for {copy gate} $regional {
    record trunk_$copy [get_property [get_pins $gate/CLK] arrival_max_rise] $gate/CLK
}
close $out
