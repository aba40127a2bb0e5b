# Each corner's view is written in a session of its own, with that corner's
# libraries alone, because a session with several corners gives every view the
# slow corner's clock-to-output.
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$design/settings.tcl
set_thread_count $thread_count

set corner $::env(VIEW_CORNER)
lassign [dict get $corner_conditions $corner] cell_condition sram_condition
read_liberty $platform/lib/sg13g2_stdcell_${corner}_$cell_condition.lib
foreach macro $partition_macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_${corner}_$sram_condition.lib
}

# the partition's latest stage
set stages [glob -nocomplain -directory $partition_build {[0-9]_*.odb}]
if {![llength $stages]} {
    puts "FLOW-ERROR: no layout of $partition in $partition_build"
    exit 1
}
set latest [lindex [lsort -dictionary $stages] end]
puts "abstract: $partition at the $corner corner from $latest"
read_db $latest
if {[[ord::get_db_block] getName] ne $partition} {
    puts "FLOW-ERROR: $latest holds [[ord::get_db_block] getName], not $partition"
    exit 1
}
file mkdir $abstract_dir

# Every layer that the partition uses is closed over its whole outline, so the top
# routes no signal across it and reaches it only at its pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$partition.lef
}

# from the partition's own constraints, with scan_en free as in the routed views,
# and its placed or routed wires
read_sdc constraints/$partition/func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${partition}_$corner -cell_name $partition $abstract_dir/${partition}_$corner.lib
