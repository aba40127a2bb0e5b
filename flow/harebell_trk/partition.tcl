# timing views of the partition, one for each corner of the session
if {![file exists $abstract_dir/${partition}_slow.lib]} {
    puts "FLOW-WARNING: no timing view of $partition, so paths into and out of it are not timed"
} elseif {[info exists flow_corners]} {
    foreach corner $flow_corners {
        read_liberty -corner $corner $abstract_dir/${partition}_$corner.lib
    }
} else {
    read_liberty $abstract_dir/${partition}_slow.lib
}
