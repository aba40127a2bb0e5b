set level $::env(HANDOFF_LEVEL)
set build $::env(BUILD_DIR)
set out $::env(HANDOFF_OUT)
read_db $build/10_eco.odb

# fill, decap, tap and antenna diode masters, the input diodes among them
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr physical [$master getName]
    }
}
dict for {name count} $physical {
    puts "netlist: $name $count physical-only"
}

# The parasitics name the diodes' pins, so timing with them wants the netlist
# that keeps every cell.
write_verilog $out/${level}_physical.v
write_verilog -include_pwr_gnd $out/${level}_pg.v
write_verilog -remove_cells [dict keys $physical] $out/$level.v
