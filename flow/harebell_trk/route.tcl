source flow/common/setup.tcl
load_stage 8_groute
set_routing_layers -signal $routing_layers -clock $trunk_layers
set_thread_count $route_threads

set reports $build/reports
file mkdir $reports
detailed_route -output_drc $reports/9_route_drc.rpt -verbose 1

# the router's own checker once more over the finished wires
utl::teeStringBegin
detailed_route -check_only -output_drc $reports/9_route_check.rpt
set text [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $text -> violations]} {
    stop "the router's check gave no count of violations"
}
if {$violations > 0} {
    stop "$violations router violations, listed in $reports/9_route_check.rpt"
}

# fill cells alone, because IHP's decap cells break the Metal1 spacing rule M1.b
filler_placement $fill_cells
global_connect
check_placement
check_supply_pins
check_antennas -report_file $reports/9_route_antenna.rpt

# The database and DEF are written before any extraction, which would drop the
# router's patches.
save_stage 9_route
write_def $build/9_route.def
write_verilog $build/9_route.v
write_verilog -include_pwr_gnd $build/9_route_pg.v
