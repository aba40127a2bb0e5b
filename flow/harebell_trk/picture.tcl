set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$design/settings.tcl

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_lef $abstract_dir/$partition.lef
read_def $build/10_eco.def

# cells, macros and the clock wires, without the fill, signal wires and supply
# straps that would hide them
save_image -resolution 3.0 -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $build/10_eco.png
