# Both databases with a fault for each floorplan target, for check_final.tcl

proc open_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [list $db [[$db getChip] getBlock]]
}

# Moves a port's pins to one point on the die's edge
proc move_port {block name x y} {
    set bterm [$block findBTerm $name]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set micron [$block getDbUnitsPerMicron]
    set half [expr {round(0.1 * $micron)}]
    set x [expr {round($x * $micron)}]
    set y [expr {round($y * $micron)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[$block getDataBase] getTech] findLayer $layer] \
        [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    $bpin setPlacementStatus PLACED
}

file mkdir $::env(FAULTS_DIR)

# Partition: a quarter of the logic removed, half the rest swapped to SLVT,
# and one write-data pin on the north edge
lassign [open_block $::env(PARTITION_ODB)] db block
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] ne "CORE" || [string match TAPCELL* $name]} {
        continue
    }
    incr index
    if {$index % 4 == 0} {
        odb::dbInst_destroy $inst
        continue
    }
    set slvt [$db findMaster [regsub {_[A-Z]+$} $name _SL]]
    if {$index % 2 == 0 && $slvt ne "NULL"} {
        $inst swapMaster $slvt
    }
}
set die [$block getDieArea]
move_port $block {mram_wdata[0]} 20.0 [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
odb::write_db $db $::env(FAULTS_DIR)/ldc_partition.odb

# Top: the east partition 5 um further east, the response valid at the west
# end of the north edge, an AXI4-Lite input on the south edge, and one pin of
# bank group 1 under partition 2
lassign [open_block $::env(TOP_ODB)] db block
set micron [$block getDbUnitsPerMicron]
set partition [$block findInst u_partition3]
set box [$partition getBBox]
$partition setPlacementStatus PLACED
$partition setLocation [expr {[$box xMin] + 5 * $micron}] [$box yMin]
set die [$block getDieArea]
set top [expr {[$die yMax] / double($micron)}]
move_port $block tp_rsp_valid 100.0 $top
move_port $block axil_awvalid 300.0 0.0
set partition [[$block findInst u_partition2] getBBox]
move_port $block mram1_rvalid [expr {([$partition xMin] + [$partition xMax]) / 2.0 / $micron}] 0.0
odb::write_db $db $::env(FAULTS_DIR)/shale_ldc.odb
