# Registers far from their clock leaf's buffer
# The leaf split cuts a leaf at the median of its loads, so a register that
# stands alone across a macro can keep a buffer on the far side. In top
# run 19, u_ingress_queue/west_data[253] (x 60.3 um, west of the east
# ingress SRAM) stayed on clknet_leaf_9_clk_regs, whose buffer and other
# registers stand east of that SRAM (x 99 to 111 um), and read 78.3 ps of
# clock slew at the typical corner against 60 ps. A register among those
# given (by name), further than reach_um from its leaf buffer with a macro
# between them, moves to the nearest leaf of the same clock root and depth
# whose buffer is within reach_um of it. On the tree step's database of top
# run 20, 118 registers stood over 25 um from their buffer, 9 of them
# across a macro, and every move routes two clock nets again, so the
# caller gives only the registers whose clock slew is over a threshold.
# Spare leaves (no register yet) are never taken, and macros never move.
# Defines leaf_reach, which returns the names of the nets it changed.

proc leaf_reach_is_register {master} {
    return [expr {[$master isSequential] && [$master getType] ne "BLOCK" &&
        ![string match ICG* [$master getName]]}]
}

# Whether the straight line between two points crosses one of the boxes
proc leaf_reach_crosses {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box left bottom right top
        for {set step 0} {$step <= 32} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / 32.0}]
            set y [expr {$y0 + ($y1 - $y0) * $step / 32.0}]
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                return 1
            }
        }
    }
    return 0
}

# Root net and depth of a clock net, through the tree's buffers and inverters
proc leaf_reach_root {net} {
    set depth 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            break
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            break
        }
        set net $input
        incr depth
    }
    return [list [$net getName] $depth]
}

proc leaf_reach {block reach_um registers} {
    set micron [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $micron}]

    # Leaves: a buffer that drives registers, SRAM clock pins or inverters
    # only, with at least one register
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[leaf_reach_is_register $master]} {
                incr registers
            } elseif {$name ne "fakeram7_64x256" && ![string match INV* $name] && ![string match CKINV* $name]} {
                set registers -1
                break
            }
        }
        if {$registers > 0} {
            lassign [[$driver getInst] getLocation] x y
            lappend leaves [list $net $x $y [leaf_reach_root $net]]
        }
    }

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set changed {}
    foreach leaf $leaves {
        lassign $leaf net bx by root
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![leaf_reach_is_register [[$iterm getInst] getMaster]] ||
                    [[$iterm getInst] getName] ni $registers} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            set distance [expr {abs($x - $bx) + abs($y - $by)}]
            if {$distance <= $reach || ![leaf_reach_crosses $macros $x $y $bx $by]} {
                continue
            }
            set best ""
            set best_distance $reach
            foreach other $leaves {
                lassign $other other_net ox oy other_root
                set other_distance [expr {abs($x - $ox) + abs($y - $oy)}]
                if {$other_net ne $net && $other_root eq $root && $other_distance < $best_distance} {
                    set best $other_net
                    set best_distance $other_distance
                }
            }
            if {$best eq ""} {
                puts [format "%s on %s, %.1f um from its buffer: no leaf within %.0f um" \
                    [[$iterm getInst] getName] [$net getName] [expr {$distance / double($micron)}] $reach_um]
                continue
            }
            $iterm disconnect
            $iterm connect $best
            lappend changed [$net getName] [$best getName]
            puts [format "%s from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] \
                [$net getName] [expr {$distance / double($micron)}] [$best getName] \
                [expr {$best_distance / double($micron)}]]
        }
    }
    puts "Registers moved to a nearer leaf: [expr {[llength $changed] / 2}]"
    return [lsort -unique $changed]
}
