# Before the top's clock tree: the event log's region goes, as the return
# merge's does in cts_pre.tcl, since the tree's buffers join no group; then
# the steps shared with the partition

set event_group [[ord::get_db_block] findGroup event_log]
if {$event_group ne "NULL"} {
    set event_region [$event_group getRegion]
    odb::dbGroup_destroy $event_group
    odb::dbRegion_destroy $event_region
    puts "Region event_log released before the clock tree"
}
source $::env(LDC_ROOT)/flow/tcl/cts_pre.tcl
