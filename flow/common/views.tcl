set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$design/settings.tcl
set_thread_count $thread_count

# one corner in each session, because with several loaded every view takes the
# slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
lassign [dict get $corner_conditions $corner] cell_condition sram_condition capacitance
read_liberty $platform/lib/sg13g2_stdcell_${corner}_$cell_condition.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}_$sram_condition.lib
}

# a level with partitions reads their views of this corner, so that its own
# view counts the clock and paths inside them
if {[info exists partition]} {
    read_liberty $abstract_dir/${partition}_$corner.lib
}
read_db $build/10_eco.odb
set views $build/views
file mkdir $views

# parasitics of this corner: the nominal extraction with its capacitance scaled
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/nominal_$corner.spef
set in [open $views/nominal_$corner.spef]
set text [read $in]
close $in
file delete $views/nominal_$corner.spef
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance PF" text]} {
    puts "FLOW-ERROR: the extraction gave no capacitance unit of 1 PF"
    exit 1
}
set out [open $views/${design}_$corner.spef w]
puts -nonewline $out $text
close $out
read_spef $views/${design}_$corner.spef

# The top's own cells drive the partition's ports, so the driving cell of the
# partition's constraints stays out of the views: the model would count its delay
# into every arc.
rename ::sta::set_driving_cell {}
proc ::sta::set_driving_cell {args} {}
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc

# scan_en is held only by the level above, which times it in capture mode, so the
# views carry its arcs to the scan enables and clock gates
if {[llength [get_ports -quiet scan_en]]} {
    unset_case_analysis [get_ports scan_en]
}

# test_mode is held by the level above in every mode. The partition's scan
# outputs pass through an AND with it, so with test_mode held at 0 here the
# views would lose the chains' arcs to those ports, which the top times in shift
# and capture.
if {[llength [get_ports -quiet test_mode]] && [llength [get_ports -quiet scan_out*]]} {
    unset_case_analysis [get_ports test_mode]
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    write_sdc $views/$design.sdc
}
