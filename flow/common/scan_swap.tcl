source flow/common/setup.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The database swaps masters only between cells with the same pins, so each flop is
# made anew under its own name and its nets are carried over.
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# flops to their scan twins, with the scan data pins open until the chains are
# stitched after the first placement
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    set inst [replace_master $inst [$db findMaster [dict get $scan_twins $name]]]
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

# Clock gates open under scan enable, so that shift reaches the flops behind them.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect $scan_enable
    incr gates
}
puts "scan: $swapped flops swapped, $gates clock gates opened by scan_en"
save_stage 2_scan
