# the partitions by name, and the regional gate that drives each one's clock pin
proc find_regional_gates {} {
    set block [ord::get_db_block]
    set ::partition_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::partition} {
            lappend ::partition_insts [$inst getName]
        }
    }
    set ::partition_insts [lsort $::partition_insts]
    set ::regional_gates {}
    foreach name $::partition_insts {
        set gate ""
        foreach iterm [[[[$block findInst $name] findITerm cclk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || [[$gate getMaster] getName] ne $::clock_gate_cell} {
            stop "the clock of $name does not come from a clock gate"
        }
        lappend ::regional_gates [$gate getName]
    }
}

# early and late arrival of a clock's rising edge at a pin, at one corner, or
# none where another clock reaches the pin, as at the ring's two clock pins
proc edge_arrival {clock pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return {}
    }
    list $early $late
}

proc late_arrival {clock pin corner} {
    set arrival [edge_arrival $clock $pin $corner]
    if {![llength $arrival]} {
        stop "no rising edge of $clock at [get_full_name $pin] at the $corner corner"
    }
    lindex $arrival 1
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The partition's own tree, from its clock pin to its registers, as its timing
# view gives it: the shortest and longest paths at the slew that the pin sees.
proc partition_tree {corner slew} {
    set in [open $::abstract_dir/${::partition}_$corner.lib]
    set text [read $in]
    close $in
    regexp {lu_table_template\(template_2\).*?index_1\("([^"]+)"\)} $text -> index
    set index [split $index ,]
    set found {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;.*?values\\(\"(\[^\"\]+)\"\\)" $text -> values]} {
            stop "the $corner view of $::partition gives no $kind clock tree path"
        }
        set values [split $values ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set x0 [lindex $index [expr {$i - 1}]]
                set x1 [lindex $index $i]
                set y0 [lindex $values [expr {$i - 1}]]
                set y1 [lindex $values $i]
                set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend found $value
    }
    return $found
}

# late arrivals of cclk at the regional gates, and at the partitions' registers
# through the partitions' own trees
proc gate_arrivals {corner} {
    lmap gate $::regional_gates {late_arrival cclk [get_pins $gate/CLK] $corner}
}

proc partition_leaves {corner} {
    set found {}
    foreach inst $::partition_insts {
        set pin [get_pins $inst/cclk]
        set arrival [late_arrival cclk $pin $corner]
        lassign [partition_tree $corner [get_property $pin slew_max_rise]] shortest longest
        lappend found [expr {$arrival + $shortest}] [expr {$arrival + $longest}]
    }
    return $found
}

# late arrivals at the top's own registers and SRAM clock pins of a clock
proc top_leaves {clock corner} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[[[$pin instance] cell] name] eq $::partition} continue
        set arrival [edge_arrival $clock $pin $corner]
        if {[llength $arrival]} {
            lappend found [lindex $arrival 1]
        }
    }
    return $found
}

proc report_clock_targets {stage} {
    foreach corner $::flow_corners {
        set gates [gate_arrivals $corner]
        puts [format "trunk: %s %s gates %s, spread %.3f ns" $stage $corner \
            [join [lmap value $gates {format %.3f $value}] " "] \
            [expr {[tcl::mathfunc::max {*}$gates] - [tcl::mathfunc::min {*}$gates]}]]
        set top [top_leaves cclk $corner]
        set inside [partition_leaves $corner]
        set all [concat $top $inside]
        puts [format "cclk: %s %s top leaves %.3f to %.3f (mean %.3f), partition leaves %.3f to %.3f, insertion %.3f ns, skew %.3f ns" \
            $stage $corner [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [mean $top] \
            [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside] \
            [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        set sample [top_leaves sclk $corner]
        puts [format "sclk: %s %s leaves %.3f to %.3f, insertion %.3f ns, skew %.3f ns" $stage $corner \
            [tcl::mathfunc::min {*}$sample] [tcl::mathfunc::max {*}$sample] \
            [tcl::mathfunc::max {*}$sample] [expr {[tcl::mathfunc::max {*}$sample] - [tcl::mathfunc::min {*}$sample]}]]
    }
}

# check_setup, where tclk reaches only the deselected inputs of the root muxes in
# functional mode and has no delay
proc check_top_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set text [drop_spare_warnings [utl::teeStringEnd]]
    regsub {Warning: There is 1 input port missing set_input_delay\.\s+tclk\s*} $text {} text
    if {[string trim $text] ne ""} {
        stop "check_setup is not clean"
    }
}
