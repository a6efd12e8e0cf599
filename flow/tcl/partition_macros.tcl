# Write-buffer SRAMs in the north corners, pins facing the centre

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend srams $inst
    }
}
if {[llength $srams] != 2} {
    error "expected two SRAMs in the partition, found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# The fakeram pins sit on its west edge, so the west SRAM is mirrored. Both
# stand flush with the core's top, on an M4 track pitch so that their pins
# land on tracks.
set sram_master [[lindex $srams 0] getMaster]
set width [expr {[$sram_master getWidth] / double($micron)}]
set height [expr {[$sram_master getHeight] / double($micron)}]
set bottom [expr {floor(($core_top - $height) / 0.048) * 0.048}]
set west [lindex $srams 0]
set east [lindex $srams 1]
place_macro -macro_name [$west getName] -location [list $core_left $bottom] -orientation MY
set east_left [expr {floor(($core_right - $width) / 0.054) * 0.054}]
place_macro -macro_name [$east getName] -location [list $east_left $bottom] -orientation R0

# Buffer bands
# A soft blockage keeps logic out of the 10 um in front of each SRAM's pins,
# so that the repair buffers of its 521 signal pins find room there.
set band 10
set west_pins [expr {$core_left + $width}]
set east_pins $east_left
foreach box [list \
    [list $west_pins $bottom [expr {$west_pins + $band}] $core_top] \
    [list [expr {$east_pins - $band}] $bottom $east_pins $core_top]] {
    lassign [lmap value $box {expr {round($value * $micron)}}] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
}
puts "SRAMs: [$west getName] west (MY), [$east getName] east (R0), bottom at $bottom um"
