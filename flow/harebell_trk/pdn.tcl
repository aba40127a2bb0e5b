source flow/common/setup.tcl
load_stage 2_scan

# supplies; the SRAMs' array and periphery supplies share VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails under TopMetal1 straps over the top column, and TopMetal2 straps
# across the die, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer TopMetal2 -width $crossing_width -pitch $crossing_pitch -offset [expr {$crossing_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# In R270 the SRAMs' Metal4 supply pins run east to west under the TopMetal1
# straps, which reach them through stacked vias.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

# The partitions' supply pins are their own TopMetal1 straps, which the TopMetal2
# straps cross.
define_pdn_grid -name partition -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
check_supply_pins
check_grid
save_stage 3_pdn
