set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$design/settings.tcl

# scan twin of each flop of the kit, pin for pin plus SCD and SCE
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set clock_gate_cell sg13g2_slgcp_1
set scan_out_buffer sg13g2_buf_2

set_thread_count $thread_count

# the cell views that sign-off reads: the flow platform's for the cells, the kit's
# for the SRAMs
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {[info exists flow_corners]} {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        lassign [dict get $corner_conditions $corner] cell_condition sram_condition
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell_${corner}_$cell_condition.lib
        foreach macro $macros {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_${corner}_$sram_condition.lib
        }
    }
} else {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $macros {
        read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    }
}

# the layout tool's own options, where LAYOUT_HOOKS names them
proc tree_options {kind} {
    return {}
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

proc stop {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

proc load_stage {name} {
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db $::build/$name.odb
}

# A name in the constraints that matches nothing is only a warning to the timer,
# so the text of the read is searched for it.
proc read_constraints {mode} {
    utl::teeStringBegin
    read_sdc constraints/$::design/$mode.sdc
    set text [utl::teeStringEnd]
    if {[regexp -line {^.*not found.*$} $text line]} {
        stop "constraints/$::design/$mode.sdc names an object that is not in the design: $line"
    }
}

# Sign-off holds scan_en by case analysis in every mode, so functional constraints
# alone leave the shift paths, those from scan_en among them, without hold repair.
# The repair steps free it and give it shift mode's least input delay.
proc free_scan_enable {clock} {
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports scan_en]
}

# The spare flops' clock gate is closed by its tied enable and by scan_en's case
# analysis in functional mode, so the flops have no clock there, and neither
# have the scan data pins that they drive. Those two warnings are dropped when
# they list nothing else.
proc spare_quiet_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_r[0-9]+_c[0-9]+_flop[0-9]+$} [$inst getName]]} continue
        foreach pin {CLK D SCD SCE RESET_B} {
            dict set pins [$inst getName]/$pin 1
        }
        set nets [list [[$inst findITerm Q] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set outputs [lmap term [$load getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
                set inputs [lmap term [$load getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
                if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                    lappend nets [[lindex $outputs 0] getNet]
                } else {
                    dict set pins [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName] 1
                }
            }
        }
    }
    return $pins
}

proc drop_spare_warnings {text} {
    set quiet [spare_quiet_pins]
    set kept {}
    set block {}
    foreach line [concat [split $text \n] {{}}] {
        if {[string match {  *} $line] && [llength $block]} {
            lappend block $line
            continue
        }
        if {[llength $block]} {
            set header [lindex $block 0]
            set listed [lmap pin [lrange $block 1 end] {string trim $pin}]
            set spare [expr {[regexp {^Warning: There (are|is) \d+ (unclocked register/latch pins|unconstrained endpoints?)\.$} $header]
                && [llength $listed]}]
            foreach pin $listed {
                if {![dict exists $quiet $pin]} {
                    set spare 0
                }
            }
            if {!$spare} {
                lappend kept {*}$block
            }
            set block {}
        }
        if {[string match {Warning: *} $line]} {
            set block [list $line]
        } else {
            lappend kept $line
        }
    }
    return [join $kept \n]
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set text [drop_spare_warnings [utl::teeStringEnd]]
    if {[string trim $text] ne ""} {
        stop "check_setup is not clean"
    }
}

proc set_parasitics {} {
    source $::platform/setRC.tcl
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# every supply pin on its net
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        stop "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
    }
}

# each supply one connected grid from its pins down to the rails and macro pins,
# before the cells are placed
proc check_grid {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            stop "the $net grid is not connected: $message"
        }
    }
}

# macros inside the core, on the placement grid, fixed and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stop "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stop "macro $name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % [$site getWidth] != 0} {
            stop "macro $name is off the site grid"
        }
        foreach other $macros {
            if {$other eq $macro} continue
            set box2 [$other getBBox]
            if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
                [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
                stop "macros $name and [$other getName] overlap"
            }
        }
    }
}

# each clock gate and the flops behind it are placed as one cluster, so that the
# gate drives them directly within the clock slew limit
proc cluster_clock_gates {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::clock_gate_cell || [$inst getPlacementStatus] eq "FIRM"} continue
        set members [list [$inst getName]]
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend members [[$iterm getInst] getName]
            }
        }
        placement_cluster [get_cells $members]
        incr count
    }
    puts "placement: $count clock gates clustered with their flops"
}
