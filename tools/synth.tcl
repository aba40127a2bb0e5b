# gatesyn tools/synth.tcl TOP OUT SDC RTL...
lassign $argv top out sdc
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

set_thread_count 4

# slow corner, standard cells first so that they set the units; the cell views are
# those that sign-off reads, the flow platform's
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# pad, bus holder and physical-only cells, and the flop that layout refuses
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Filler* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_lgcp_1 sg13g2_dfrbp_2}

# every register of the text stays, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1

# The top's copies of the sample bus, one register for each partition, stay apart
# because set_keep_registers keeps registers that are equal to others.
if {$top eq "harebell_trk"} {
    read_liberty $out/abstract/trk_group_slow.lib
    read_rtl -top $top -blackbox trk_group {*}$sources
} else {
    read_rtl -top $top {*}$sources
}
link_design $top
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
write_hints $out/hints
report_results
write_netlist $out/synth.v

report_cell_usage -flat
