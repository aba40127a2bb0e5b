set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "6_place"}]
source flow/$design/settings.tcl

read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $build/$stage.def

# Fill cells and the signal wires would hide the placement, so a routed layout
# is drawn with its cells, macros, pins and supply straps alone.
set options {}
set resolution 2.0
if {$stage ne "6_place"} {
    set resolution 3.0
    set options {-display_option {{Instances/Physical/Fill cell} false} -display_option {Nets/Signal false} -display_option {Nets/Clock false}}
}
save_image -resolution $resolution {*}$options $build/$stage.png
