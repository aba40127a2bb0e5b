set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CHECK_CORNER)
source flow/harebell_trk/settings.tcl
set_thread_count $thread_count

# One corner is loaded in a session, because with several the timer mixes their
# clock arrivals.
lassign [dict get $corner_conditions $corner] cell_condition sram_condition
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_${corner}_$cell_condition.lib
foreach macro [concat $macros $partition_macros] {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
    read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}_$sram_condition.lib
}

read_verilog $::env(CHECK_PARTITION_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier harebell_trk

# the top's wires, then each partition's under its name
read_spef $::env(CHECK_TOP_SPEF)
set in [open $::env(CHECK_TOP_NETLIST)]
set found [regexp -all -inline -line "^\\s*$partition\\s+(\\S+)\\s*\\(" [read $in]]
close $in
set partitions [lsort [lmap {line copy} $found {set copy}]]
foreach copy $partitions {
    read_spef -path $copy $::env(CHECK_PARTITION_SPEF)
}
puts "flat: partitions $partitions, top wires from $::env(CHECK_TOP_SPEF)"

# the clock gates above a clock pin, nearest first, and where the walk ended:
# through buffers, inverters and gates to a port, taking the functional input of
# a clock mux
proc clock_path {iterm} {
    set gates {}
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list $gates "open [$iterm getName]"]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            set ports [lmap port [$net getBTerms] {$port getName}]
            return [list $gates "port $ports"]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_slgcp_* - sg13g2_lgcp_* {
                lappend gates $inst
                set iterm [$inst findITerm CLK]
            }
            sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {
                set iterm [$inst findITerm A]
            }
            sg13g2_mux2_* {
                set iterm [$inst findITerm A0]
            }
            default {
                return [list $gates "cell [$inst getName] ($master)"]
            }
        }
    }
}

proc is_flop {inst} {
    string match {sg13g2_*df*} [[$inst getMaster] getName]
}

proc is_top_level {inst} {
    expr {[string first / [$inst getName]] < 0}
}
