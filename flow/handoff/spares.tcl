set level $::env(HANDOFF_LEVEL)
set build $::env(BUILD_DIR)
set out $::env(HANDOFF_OUT)

proc stop {message} {
    puts "HANDOFF-ERROR: $message"
    exit 1
}

read_db $build/10_eco.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the flow's list names each spare cell and its cluster
set list $build/reports/spares.tsv
if {![file isfile $list]} {
    stop "$list is missing"
}
set cells {}
set in [open $list]
while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "cell"} continue
    if {[llength $fields] != 4} {
        stop "$list: $line"
    }
    lassign $fields kind name master cluster
    dict set cells $name [list $master $cluster]
}
close $in
if {![dict size $cells]} {
    stop "$list lists no spare cell"
}

# every listed cell placed in the database, and no other
foreach inst [$block getInsts] {
    if {[regexp {^spare_r\d+_c\d+_} [$inst getName]] && ![dict exists $cells [$inst getName]]} {
        stop "[$inst getName] is not in $list"
    }
}

set orients {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set file [open $out w]
puts $file [join {instance cell x_um y_um orientation cluster} \t]
set clusters {}
dict for {name record} $cells {
    lassign $record master cluster
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        stop "$name of $list is not in the database"
    }
    if {[[$inst getMaster] getName] ne $master || ![$inst isPlaced]} {
        stop "$name is [[$inst getMaster] getName], [$inst getPlacementStatus], where $list gives $master"
    }
    set box [$inst getBBox]
    puts $file [join [list $name $master [format %.3f [expr {[$box xMin] / $dbu}]] [format %.3f [expr {[$box yMin] / $dbu}]] \
        [dict get $orients [$inst getOrient]] $cluster] \t]
    dict set clusters $cluster 1
}
close $file
puts "spares: [dict size $cells] cells of [dict size $clusters] clusters written to $out"
