# Floorplan targets on the final databases of the partition and the top

set utilization_target 52.0
set utilization_tolerance 2.0
set channel_limit 12.0
set slvt_limit 35.0
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts "miss: $text"
}

proc open_block {path} {
    if {![file exists $path]} {
        miss "no database $path"
        return NULL
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

# Taps, fill and decap are physical only and count nowhere
proc physical_only {master} {
    set name [$master getName]
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
        || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]}]
}

# Standard cells and SLVT cells of one level
proc count_cells {block} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK" || [physical_only $master]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt]
}

# The edges of the die that a port's pins touch
proc port_edges {bterm die} {
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] <= [$die yMax] && [$box yMax] >= [$die yMax]} {
                lappend edges north
            }
            if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMin]} {
                lappend edges south
            }
            if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMin]} {
                lappend edges west
            }
            if {[$box xMin] <= [$die xMax] && [$box xMax] >= [$die xMax]} {
                lappend edges east
            }
        }
    }
    return [lsort -unique $edges]
}

proc port_centre {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

set partition_block [open_block $::env(PARTITION_ODB)]
set top_block [open_block $::env(TOP_ODB)]
if {$partition_block eq "NULL" || $top_block eq "NULL"} {
    puts "final floorplan FAIL: [join $misses {, }]"
    exit 1
}
set micron [$top_block getDbUnitsPerMicron]

# Partition utilization: standard cells without taps, fill and decap, plus
# the SRAMs, over the core
set core [$partition_block getCoreArea]
set used 0
foreach inst [$partition_block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    miss [format "partition utilization %.1f %%, target %.0f %% within %.0f points" \
        $utilization $utilization_target $utilization_tolerance]
}

# Channels between neighbouring partitions
set partitions {}
foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq "ldc_partition"} {
        lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != 4} {
    miss "[llength $partitions] partitions at the top, four expected"
}
set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set width [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($micron)}]
    lappend channels [format %.2f $width]
    if {$width > $channel_limit} {
        miss [format "channel between %s and %s is %.2f um, limit %.0f um" \
            [$west getName] [$east getName] $width $channel_limit]
    }
}

# SLVT share of the standard cells, at each level and over the whole block
# with four copies of the partition
lassign [count_cells $partition_block] partition_cells partition_slvt
lassign [count_cells $top_block] top_cells top_slvt
set all_cells [expr {$top_cells + 4 * $partition_cells}]
set all_slvt [expr {$top_slvt + 4 * $partition_slvt}]
set shares {}
foreach {level cells slvt} [list partition $partition_cells $partition_slvt top $top_cells $top_slvt \
        "whole block" $all_cells $all_slvt] {
    set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
    lappend shares [format "%.1f %% %s" $share $level]
    if {$share > $slvt_limit} {
        miss [format "SLVT is %.1f %% of the %s's %d cells, limit %.0f %%" $share $level $cells $slvt_limit]
    }
}

# Partition pins: the bank group on the south edge, the rest on the north
set die [$partition_block getDieArea]
set ports 0
foreach bterm [$partition_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set name [$bterm getName]
    set side [expr {[string match mram_* $name] ? "south" : "north"}]
    set edges [port_edges $bterm $die]
    if {$edges ne $side} {
        miss "partition pin $name is on [expr {[llength $edges] ? [join $edges { and }] : {no}}] edge, $side expected"
    }
}

# Top pins
# Tag-pipeline channels on the north edge, the responses in its east third
# and the clock at its centre, control, reset and scan on the west edge, and
# each bank group on the south edge under its own partition.
set die [$top_block getDieArea]
set east_third [expr {[$die xMin] + 2.0 * [$die dx] / 3}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set clock_window [expr {10.0 * $micron}]
foreach bterm [$top_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set name [$bterm getName]
    set edges [port_edges $bterm $die]
    set where [expr {[llength $edges] ? [join $edges { and }] : {no}}]
    set x [port_centre $bterm]
    if {[regexp {^mram(\d)_} $name -> group]} {
        set partition [lindex $partitions $group]
        if {$edges ne "south"} {
            miss "top pin $name is on $where edge, south expected"
        } elseif {$partition eq "" || $x < [[$partition getBBox] xMin] || $x > [[$partition getBBox] xMax]} {
            miss [format "top pin %s at x = %.2f um is not under u_partition%s" $name [expr {$x / $micron}] $group]
        }
    } elseif {[string match tp_* $name] || $name eq "clk"} {
        if {$edges ne "north"} {
            miss "top pin $name is on $where edge, north expected"
        } elseif {[string match tp_rsp_* $name] && $x < $east_third} {
            miss [format "top pin %s at x = %.2f um is not in the east third of the north edge" $name [expr {$x / $micron}]]
        } elseif {$name eq "clk" && abs($x - $centre) > $clock_window} {
            miss [format "top pin clk at x = %.2f um is not at the centre of the north edge" [expr {$x / $micron}]]
        }
    } elseif {[string match axil_* $name] || [string match ctrl_* $name] || [string match scan_* $name]
              || $name in {test_mode rst_n}} {
        if {$edges ne "west"} {
            miss "top pin $name is on $where edge, west expected"
        }
    } else {
        miss "top pin $name has no side in the floorplan"
    }
}

set figures [format "partition utilization %.1f %%, channels %s um, SLVT %s, %d pins" \
    $utilization [join $channels { }] [join $shares {, }] $ports]
if {[llength $misses]} {
    puts "final floorplan FAIL ([llength $misses] misses): $figures"
    exit 1
}
puts "final floorplan PASS: $figures"
