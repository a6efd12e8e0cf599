# Placement region for the return merge at the strip centre
# The merge register and the logic in front of it are held in a region
# centred between the partitions, so that each partition's return bus makes
# one straight run to it and the slot select stays local. Left free, the
# placer spread the merge along the strip and the select crossed it twice.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set partition_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ldc_partition"} {
        set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
    }
}

# The merge flops, and the cells between them and their sources
set merge_pins [get_pins -hierarchical -filter "direction == input" */merge_*/D]
if {![llength $merge_pins]} {
    error "no merge register found"
}
set members {}
foreach cell [concat [get_fanin -to $merge_pins -flat -only_cells -levels 6] [get_cells -of_objects $merge_pins]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        lappend members $inst
    }
}
set members [lsort -unique $members]

# 60 um wide, the height of the top region
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set half [expr {30 * $micron}]
set margin [expr {2 * $micron}]
set region [odb::dbRegion_create $block return_merge]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$centre - $half}] [expr {$partition_top + $margin}] \
    [expr {$centre + $half}] [expr {[$core yMax] - $margin}]
set group [odb::dbGroup_create $region return_merge]
foreach inst $members {
    $group addInst $inst
}
puts "Region return_merge: [llength $members] cells at the strip centre"
