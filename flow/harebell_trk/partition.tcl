# timing view of the partition, where one has been written
if {[file exists $abstract_dir/${partition}_slow.lib]} {
    read_liberty $abstract_dir/${partition}_slow.lib
} else {
    puts "FLOW-WARNING: no timing view of $partition, so paths into and out of it are not timed"
}
