# Clock leaves whose loads spread too far are split in two
# On the routed base of top run 13, sign-off's clock check found 19 clock
# pins over the 60 ps slew limit at the typical corner. The worst leaves
# were clknet_leaf_128_clk_regs, a BUFx12 at the bottom edge of registers
# that run 52 um up from it, and clknet_leaf_140_clk_regs, whose registers
# run 59 um across; leaves whose loads lay within about 40 um stayed under
# 45 ps. A leaf whose loads span more than LEAF_SPLIT_UM um (40 by default)
# on either axis is cut at the median of its loads along the longer span:
# its buffer moves to the centre of one half, and a buffer of the same
# master, on the same input net, takes the other half from its centre.
# The next detailed_placement legalizes both. Defines leaf_split, which
# returns the names of the nets it changed (the parent, the leaf and the
# new leaf of each split), so that a routed database can route them again.

proc leaf_split {block span_um} {
    set micron [$block getDbUnitsPerMicron]
    set limit [expr {$span_um * $micron}]
    set changed {}
    set count 0
    # The list is taken first, since each split adds a net
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            lappend candidates $net
        }
    }
    foreach net $candidates {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set buffer [$driver getInst]
        set master [$buffer getMaster]
        if {![string match BUF* [$master getName]] || [$buffer getPlacementStatus] eq "FIRM"} {
            continue
        }
        # A leaf: every load a register, an SRAM clock pin or an inverter
        # in front of registers, none a buffer, clock gate or partition
        # (whose arrivals the tree step balances apart). The tree builder's
        # dummy loads (clkload*, CKINVDC cells) count as inverters: in the
        # trial of the second hold session on top run 14's database, the
        # leaf clknet_leaf_9_clk_regs (9 loads over 50.8 um, one of them a
        # dummy load) was left whole and read 91.8 ps of clock slew at the
        # typical corner at west_data[253].
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load_master [[$iterm getInst] getMaster]
            set load_name [$load_master getName]
            set is_inverter [expr {[string match INV* $load_name] || [string match CKINV* $load_name]}]
            if {$load_name ne "fakeram7_64x256" && ([$load_master getType] eq "BLOCK" ||
                    [string match ICG* $load_name] || [string match BUF* $load_name] ||
                    !([$load_master isSequential] || $is_inverter))} {
                set loads {}
                break
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend loads [list $iterm $x $y]
        }
        if {[llength $loads] < 4} {
            continue
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span_x <= $limit && $span_y <= $limit} {
            continue
        }
        set axis [expr {$span_x >= $span_y ? 1 : 2}]
        set sorted [lsort -integer -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set near [lrange $sorted 0 [expr {$half - 1}]]
        set far [lrange $sorted $half end]
        set input [$buffer findITerm A]
        set parent [$input getNet]
        if {$parent eq "NULL"} {
            error "leaf buffer [$buffer getName] has no input net"
        }
        set name [$net getName]
        # A leaf split before keeps its first names, so a later split of the
        # same leaf numbers its own
        set suffix _split
        for {set number 2} {[$block findNet $name$suffix] ne "NULL" || [$block findInst [$buffer getName]$suffix] ne "NULL"} {incr number} {
            set suffix _split$number
        }
        set new_net [odb::dbNet_create $block $name$suffix]
        if {$new_net eq "NULL"} {
            error "cannot make net $name$suffix"
        }
        $new_net setSigType CLOCK
        set new_buffer [odb::dbInst_create $block $master [$buffer getName]$suffix]
        if {$new_buffer eq "NULL"} {
            error "cannot make buffer [$buffer getName]$suffix"
        }
        [$new_buffer findITerm A] connect $parent
        [$new_buffer findITerm Y] connect $new_net
        foreach load $far {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $new_net
        }
        foreach group [list $near $far] inst [list $buffer $new_buffer] {
            set sx 0.0
            set sy 0.0
            foreach load $group {
                set sx [expr {$sx + [lindex $load 1]}]
                set sy [expr {$sy + [lindex $load 2]}]
            }
            set cx [expr {round($sx / [llength $group])}]
            set cy [expr {round($sy / [llength $group])}]
            $inst setLocation $cx $cy
            $inst setPlacementStatus PLACED
        }
        lappend changed [$parent getName] $name [$new_net getName]
        incr count
        puts [format "Leaf %s split (%d loads over %.1f x %.1f um): %d stay on %s, %d go to %s" \
            $name [llength $loads] [expr {$span_x / double($micron)}] [expr {$span_y / double($micron)}] \
            [llength $near] [$buffer getName] [llength $far] [$new_buffer getName]]
    }
    puts "Clock leaves split: $count"
    return [lsort -unique $changed]
}
