# Placement regions: the ingress data registers in the channel between the
# ingress SRAMs, the return merge and the write bus at the strip centre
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

# The write bus's last register feeds all four partitions, so it joins the
# centre too. Left free, the placer kept it by the ingress queue at the
# west end and its 269 wires ran 600 um to the east partition in one cycle.
set last_stage -1
foreach inst [$block getInsts] {
    if {[regexp {^g_write_bus\\?\[(\d+)\\?\]\.} [$inst getName] -> stage]} {
        set last_stage [expr {max($last_stage, $stage)}]
    }
}
if {$last_stage < 0} {
    error "no write-bus register found"
}
# Each flop comes with the inverter that synthesis put on its QN, which
# drives the bus itself.
foreach inst [$block getInsts] {
    if {[regexp {^g_write_bus\\?\[(\d+)\\?\]\.} [$inst getName] -> stage] && $stage == $last_stage} {
        lappend members $inst
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach load [[$output getNet] getITerms] {
                if {[string match INV* [[[$load getInst] getMaster] getName]]} {
                    lappend members [$load getInst]
                }
            }
        }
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

# Ingress channel: the write-data port register that feeds both SRAMs, the
# west bus register that takes both SRAMs' read data, and the cells between
# them and the SRAMs, between the two SRAMs' pin edges
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        lappend srams [$inst getBBox]
    }
}
if {[llength $srams] != 2} {
    error "expected two ingress SRAMs, found [llength $srams]"
}
set channel_left [tcl::mathfunc::min {*}[lmap box $srams {$box xMax}]]
set channel_right [tcl::mathfunc::max {*}[lmap box $srams {$box xMin}]]
set channel_bottom [tcl::mathfunc::min {*}[lmap box $srams {$box yMin}]]
set data_pins [concat [get_pins -hierarchical u_ingress_queue/pin_data*/D] \
    [get_pins -hierarchical u_ingress_queue/west_*/D]]
if {![llength $data_pins]} {
    error "no ingress data register found"
}
set members {}
foreach cell [concat [get_fanin -to $data_pins -flat -only_cells -levels 3] [get_cells -of_objects $data_pins]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
        lappend members $inst
    }
}
set members [lsort -unique $members]
set region [odb::dbRegion_create $block ingress_channel]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$channel_left + $margin}] [expr {$channel_bottom}] \
    [expr {$channel_right - $margin}] [expr {[$core yMax] - $margin}]
set group [odb::dbGroup_create $region ingress_channel]
foreach inst $members {
    $group addInst $inst
}
puts "Region ingress_channel: [llength $members] cells between the ingress SRAMs"

# Event log: the west event register, which the RTL puts beside the register
# block, with the error log's registers and the cells in front of them, just
# east of the ingress SRAMs, where the register block sits by its control
# pins. Left free, the placer spread the west register from 99 to 517 um
# along the strip, and in top run 32 the 310 um from evt_valid_west[2] to
# the error log missed setup at SS by 79 ps.
set log_pins [get_pins -hierarchical u_regs/log_*/D]
set west_pins [get_pins -hierarchical evt_*_west*/D]
if {![llength $log_pins] || ![llength $west_pins]} {
    error "no error-log or west event register found"
}
set members {}
foreach cell [concat [get_fanin -to $log_pins -flat -only_cells -levels 6] \
        [get_cells -of_objects $log_pins] [get_cells -of_objects $west_pins]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    # The cone stops at the west register; what lies beyond it stays free
    set name [$inst getName]
    if {[string match u_regs/* $name] || [string match evt_*_west* $name]} {
        lappend members $inst
    }
}
set members [lsort -unique $members]
set sram_east [tcl::mathfunc::max {*}[lmap box $srams {$box xMax}]]
set region [odb::dbRegion_create $block event_log]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$sram_east + $margin}] [expr {$partition_top + $margin}] \
    [expr {$sram_east + $margin + 40 * $micron}] [expr {[$core yMax] - $margin}]
set group [odb::dbGroup_create $region event_log]
foreach inst $members {
    $group addInst $inst
}
puts "Region event_log: [llength $members] cells east of the ingress SRAMs"
