source flow/common/setup.tcl
read_lef $abstract_dir/$partition.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# the ring turned with its pins to the east
set ring [$block findInst u_ring.u_macro]
$ring setPlacementStatus PLACED
$ring setOrient R90
$ring setPlacementStatus FIRM

# the second partition unmirrored, and the top one 10 um further north
foreach name {u_group1 u_group3} {
    [$block findInst $name] setPlacementStatus PLACED
}
[$block findInst u_group1] setOrient R0
set top [$block findInst u_group3]
lassign [$top getLocation] x y
$top setLocation $x [expr {$y + 10 * $dbu}]
foreach name {u_group1 u_group3} {
    [$block findInst $name] setPlacementStatus FIRM
}

# a cell in the keep-out
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {[$die xMax] - 100 * $dbu}] [expr {[$die yMax] - 100 * $dbu}]
        break
    }
}

# smp_valid on the south edge
set port [$block findBTerm smp_valid]
set layer [[lindex [[lindex [$port getBPins] 0] getBoxes] 0] getTechLayer]
foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] 0 [expr {[$die xMax] / 2 + 400}] 400
$pin setPlacementStatus PLACED

write_def $::env(BAD_DEF)
