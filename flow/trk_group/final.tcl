source flow/common/setup.tcl
source flow/common/report.tcl
load_stage 10_eco
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco.spef
read_spef $build/10_eco.spef
set ::clock_tree_built 1
read_constraints func
check_constraints

report_stage final
report_design_area

# cells and area without fill
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        incr cells
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "cells %d, cell area %.0f um2, utilization %.1f %%" $cells $cell_area \
    [expr {100 * $cell_area / ($core_area - $macro_area)}]]
