# Top floorplan: partitions along the south edge, ingress SRAMs at the west
# end of the top region, then the pins, which follow the partitions' pins

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ldc_partition"} {
        lappend partitions $inst
    } elseif {$master eq "fakeram7_64x256"} {
        lappend srams $inst
    }
}
if {[llength $partitions] != 4 || [llength $srams] != 2} {
    error "expected four partitions and two SRAMs, found [llength $partitions] and [llength $srams]"
}
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}
set partitions [lsort -command $by_name $partitions]
set srams [lsort -command $by_name $srams]

# Partitions, west to east
# 12 rows under them hold the buffers of the mram<p> ports, below the rows
# that the macro halo cuts, and the channels between them are 10 um. With
# the halo inside the band, the buffers had no room there and spread into
# the channels, and their wires overflowed the partitions.
set channel 10.0
set buffer_band [expr {(12 + ceil($::env(MACRO_ROWS_HALO_Y) / 0.27)) * 0.27}]
set master [[lindex $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double($micron)}]
set partition_height [expr {[$master getHeight] / double($micron)}]
set row_width [expr {4 * $partition_width + 3 * $channel}]
set first [expr {$core_left + floor(($core_right - $core_left - $row_width) / 2 / 0.054) * 0.054}]
set partition_bottom [expr {$core_bottom + $buffer_band}]
set index 0
foreach partition $partitions {
    set x [expr {$first + $index * ($partition_width + $channel)}]
    place_macro -macro_name [$partition getName] -location [list $x $partition_bottom] -orientation R0
    incr index
}
set partition_top [expr {$partition_bottom + $partition_height}]

# Ingress SRAMs
# At the west end with their pins facing each other across a shared channel:
# the west one mirrored, the east one upright. Both SRAMs take the same
# write data and their read data meet in one register, so in the channel
# only that register's bus has to leave eastwards over an SRAM, where M5 to
# M7 alone are free. Side by side with both pins facing east, the west SRAM's
# write and read data crossed the east SRAM on M6 and overflowed there (top
# runs 4 and 6). The channel holds a 10 um band for buffers in front of each
# pin edge and 10 um of rows for the data registers between them
# (flow/tcl/top_regions.tcl). At 60 um the east SRAM stood over partition
# 0's return pins, whose wires rise there, and global routing after the tree
# overflowed by 561 gcells over it (top run 9); at 30 um the trial route
# after placement overflowed by 37 (top run 10). A band of rows above the SRAMs, 6 um less the
# halo, takes the write channel's port registers.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($micron)}]
set sram_height [expr {[$sram_master getHeight] / double($micron)}]
set register_band 6.0
set band 10.0
set channel_width 30.0
if {[info exists ::env(INGRESS_CHANNEL_WIDTH)]} {
    set channel_width $::env(INGRESS_CHANNEL_WIDTH)
}
set sram_bottom [expr {floor(($core_top - $register_band - $sram_height) / 0.048) * 0.048}]
if {$sram_bottom < $partition_top + 2} {
    error "the top region is too low for the ingress SRAMs"
}
set west_sram [lindex $srams 0]
set east_sram [lindex $srams 1]
place_macro -macro_name [$west_sram getName] -location [list $core_left $sram_bottom] -orientation MY
set west_pins [expr {$core_left + $sram_width}]
set east_pins [expr {ceil(($west_pins + $channel_width) / 0.054) * 0.054}]
place_macro -macro_name [$east_sram getName] -location [list $east_pins $sram_bottom] -orientation R0
foreach {x1 x2} [list $west_pins [expr {$west_pins + $band}] [expr {$east_pins - $band}] $east_pins] {
    lassign [lmap value [list $x1 $sram_bottom $x2 [expr {$sram_bottom + $sram_height}]] \
        {expr {round($value * $micron)}}] box_x1 box_y1 box_x2 box_y2
    [odb::dbBlockage_create $block $box_x1 $box_y1 $box_x2 $box_y2] setSoft
}
set ingress_east [expr {$east_pins + $sram_width}]

source $::env(LDC_ROOT)/flow/tcl/top_pins.tcl
