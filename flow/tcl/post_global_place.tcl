# After global placement: scan chains, then the supplies of the cells that
# placement added (port and timing buffers)

source $::env(LDC_ROOT)/flow/tcl/scan_stitch.tcl
source $::env(LDC_ROOT)/flow/tcl/port_buffers.tcl
global_connect

# The ingress channel's region has done its work once global placement has
# put the data registers between the SRAMs. Repair buffers join no group,
# and with the region kept, the legalizer had to move them out of the channel
# past the SRAMs and failed on 151 of them.
set channel_group [[ord::get_db_block] findGroup ingress_channel]
if {$channel_group ne "NULL"} {
    set channel_region [$channel_group getRegion]
    odb::dbGroup_destroy $channel_group
    odb::dbRegion_destroy $channel_region
    puts "Region ingress_channel released after global placement"
}
