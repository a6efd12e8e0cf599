# The partitions' clock pins, each on a chain of its own from the tree's
# root, with as many stages as make the partition's registers meet the top's
# at both corners (top only, after the tree builder)
#
# The tree builder puts the partitions' clock pins on the macro tree, three
# levels with long wires between, and balances them against the register
# tree by a chain of delay buffers in front of the registers. Cell delay
# grows more than wire delay from FF to SS, so the partitions' registers,
# behind long wires, ran ahead of the top's at SS and behind them at FF.
# Here each partition's clock pin leaves its net, the buffers that fed only
# partitions go, and a chain of the tree's buffer from the root net takes
# its place: stages spread evenly along the way from the root to the pin,
# so that no stage drives a long wire, and the stage count chosen so that
# the partition's registers, at the pin's arrival plus the view's insertion
# delay, stand as near the top registers' mean as they can at SS and at FF
# alike.

# Run in a namespace of its own, since ORFS sources the hook inside a proc
namespace eval ::partition_clock {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set stage_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    if {$stage_master eq "NULL"} {
        error "partition clock: no master [lindex $::env(CTS_BUF_LIST) 0]"
    }
    set stage_reach [expr {[info exists ::env(PARTITION_CLOCK_REACH_UM)] ? $::env(PARTITION_CLOCK_REACH_UM) : 30}]

    # The view's insertion delay at each corner: the mean of its
    # min_clock_tree_path and max_clock_tree_path, in seconds
    proc view_insertion {corner} {
        set files [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
        set view [lsearch -inline -glob $files *ldc_partition_*.lib]
        if {$view eq ""} {
            error "partition clock: no partition view among the $corner corner's libraries"
        }
        set file [open $view]
        set text [read $file]
        close $file
        set found {}
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" $text -> value]} {
                error "partition clock: $view has no $kind"
            }
            lappend found $value
        }
        # The views are in ps
        return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0 * 1e-12}]
    }

    set corners {slow fast}
    set insertion {}
    foreach corner $corners {
        dict set insertion $corner [view_insertion $corner]
    }

    # The session's constraints, with propagated clocks, for the arrivals
    uplevel #0 [list source $::env(LDC_SDC_FILE)]
    set_propagated_clock [all_clocks]

    # The partitions and their clock pins
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ldc_partition"} {
            lappend partitions $inst
        }
    }
    if {![llength $partitions]} {
        error "partition clock: no partition"
    }
    set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

    # The root net: from the clock port through buffers with a single load
    set port [$block findBTerm clk]
    set root [$port getNet]
    while {1} {
        set loads {}
        foreach iterm [$root getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set load_inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$load_inst getMaster] getName]]} {
            break
        }
        set root [[$load_inst findITerm Y] getNet]
    }
    set root_driver [$root getFirstOutput]
    if {$root_driver eq "NULL"} {
        lassign [$port getFirstPinLocation] found rx ry
    } else {
        lassign [[$root_driver getInst] getLocation] rx ry
    }
    puts [format "Partition clock: root net %s at (%.1f, %.1f) um" [$root getName] \
        [expr {$rx / double($micron)}] [expr {$ry / double($micron)}]]

    # Off with the partitions' clock pins, and the buffers left driving nothing
    foreach inst $partitions {
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        $iterm disconnect
        while {$net ne "NULL" && $net ne $root && [llength [$net getBTerms]] == 0} {
            set loads 0
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            if {$loads} {
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set driver_inst [$driver getInst]
            if {![string match BUF* [[$driver_inst getMaster] getName]]} {
                break
            }
            set upstream [[$driver_inst findITerm A] getNet]
            puts "Partition clock: [$driver_inst getName] fed only partitions and goes"
            odb::dbInst_destroy $driver_inst
            odb::dbNet_destroy $net
            set net $upstream
        }
    }

    # A chain of count stages from the root net to the partition's clock pin,
    # spread evenly along the way (first along x at the root's height, then
    # along y)
    proc build_chain {inst count} {
        variable block
        variable micron
        variable stage_master
        variable root
        variable rx
        variable ry
        set name [$inst getName]
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found px py
        set dx [expr {abs($px - $rx)}]
        set dy [expr {abs($py - $ry)}]
        set length [expr {$dx + $dy}]
        set net $root
        for {set i 1} {$i <= $count} {incr i} {
            set along [expr {$length * $i / double($count + 1)}]
            if {$along <= $dx} {
                set x [expr {$rx + ($px > $rx ? 1 : -1) * $along}]
                set y $ry
            } else {
                set x $px
                set y [expr {$ry + ($py > $ry ? 1 : -1) * ($along - $dx)}]
            }
            set stage [odb::dbInst_create $block $stage_master clkbuf_${name}_$i]
            set stage_net [odb::dbNet_create $block clknet_${name}_$i]
            $stage_net setSigType CLOCK
            [$stage findITerm A] connect $net
            [$stage findITerm Y] connect $stage_net
            $stage setLocation [expr {round($x)}] [expr {round($y)}]
            $stage setPlacementStatus PLACED
            set net $stage_net
        }
        $pin connect $net
        return [expr {$length / double($micron)}]
    }

    proc remove_chain {inst count} {
        variable block
        set name [$inst getName]
        [$inst findITerm clk] disconnect
        for {set i 1} {$i <= $count} {incr i} {
            odb::dbInst_destroy [$block findInst clkbuf_${name}_$i]
            odb::dbNet_destroy [$block findNet clknet_${name}_$i]
        }
    }

    # How far the partition's registers stand from the top's mean at each
    # corner, in seconds: positive when they are late
    proc partition_offsets {inst} {
        variable corners
        variable insertion
        lassign [::clock_arrival::measure clk] name pins means
        set pin [get_pins "[$inst getName]/clk"]
        set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
        set offsets {}
        foreach corner $corners {
            dict set offsets $corner [expr {[dict get $arrivals $corner] + [dict get $insertion $corner] - [dict get $means $corner]}]
        }
        return $offsets
    }

    proc worst_offset {offsets} {
        set worst 0
        dict for {corner offset} $offsets {
            set worst [expr {max($worst, abs($offset))}]
        }
        return $worst
    }

    # Each partition: the fewest stages that the reach allows, then more or
    # fewer by the stage delay at each corner until the worst corner's offset
    # stops falling
    foreach inst $partitions {
        set pin [$inst findITerm clk]
        lassign [$pin getAvgXY] found px py
        set length [expr {(abs($px - $rx) + abs($py - $ry)) / double($micron)}]
        set least [expr {max(1, int(ceil($length / $stage_reach)) - 1)}]
        set count $least
        build_chain $inst $count
        estimate_parasitics -placement
        set offsets [partition_offsets $inst]
        set tried [dict create $count $offsets]
        while {1} {
            # One stage's delay at each corner, from the chain's own mean
            set arrivals [dict get [::clock_arrival::at_vertex [lindex [[get_pins "[$inst getName]/clk"] vertices] 0] rise] clk]
            set step {}
            foreach corner $corners {
                dict set step $corner [expr {[dict get $arrivals $corner] / ($count + 1)}]
            }
            # The count that brings the fast corner's offset nearest zero,
            # within the reach's least
            set next [expr {max($least, $count - int(round([dict get $offsets fast] / [dict get $step fast])))}]
            if {[dict exists $tried $next]} {
                break
            }
            remove_chain $inst $count
            set count $next
            build_chain $inst $count
            estimate_parasitics -placement
            set offsets [partition_offsets $inst]
            dict set tried $count $offsets
        }
        # The best count tried, on the worst corner's offset, and its
        # neighbours
        foreach neighbour [list [expr {$count - 1}] [expr {$count + 1}]] {
            if {$neighbour < $least || [dict exists $tried $neighbour]} {
                continue
            }
            remove_chain $inst $count
            set count $neighbour
            build_chain $inst $count
            estimate_parasitics -placement
            dict set tried $count [partition_offsets $inst]
        }
        set best ""
        dict for {tried_count tried_offsets} $tried {
            if {$best eq "" || [worst_offset $tried_offsets] < [worst_offset [dict get $tried $best]]} {
                set best $tried_count
            }
        }
        if {$best != $count} {
            remove_chain $inst $count
            set count $best
            build_chain $inst $count
            estimate_parasitics -placement
        }
        set offsets [partition_offsets $inst]
        puts [format "Partition clock: %s on %d stages over %.0f um; its registers stand %+.1f ps from the top's mean at SS, %+.1f ps at FF" \
            [$inst getName] $count $length [expr {[dict get $offsets slow] * 1e12}] [expr {[dict get $offsets fast] * 1e12}]]
    }
}
