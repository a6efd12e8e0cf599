# Spare clock leaves for the interface ECO (design review R8)
# The ECO moves the response output and leg registers of the top from the
# east half of the strip to the west half, mirrored about the die's centre
# line, and may not add, move or resize a clock buffer. The base tree has
# few register leaves where they land (runs/top_eco_move_trial.rst), so here
# each group of at most SPARE_LEAF_PINS landing sites gets a leaf buffer of
# its own at the group's centre, hung on the same net as the nearest leaf of
# the registers' clock, and loaded with two dummy inverters until the ECO
# joins the registers to it. Sourced from cts_post.tcl after the tree.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set per_leaf [expr {[info exists ::env(SPARE_LEAF_PINS)] ? $::env(SPARE_LEAF_PINS) : 30}]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set load_master [[ord::get_db] findMaster INVx5_ASAP7_75t_L]

proc spare_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# The data input on a response path: D of a flop, else the input on the net
# with the fewest loads, which is never the valid flops' synchronous reset
proc spare_input {inst} {
    if {[[$inst getMaster] isSequential]} {
        return [$inst findITerm D]
    }
    set chosen ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads [llength [[$iterm getNet] getITerms]]
        if {$chosen eq "" || $loads < $fewest} {
            set chosen $iterm
            set fewest $loads
        }
    }
    if {$chosen eq ""} {
        error "[$inst getName] has no input"
    }
    return $chosen
}

# The two registers behind a response port: the output and the leg register
set registers {}
set ports 0
foreach bterm [$block getBTerms] {
    if {![string match tp_rsp_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    incr ports
    set found 0
    set inst [spare_driver [$bterm getNet]]
    while {$found < 2} {
        if {[[$inst getMaster] isSequential]} {
            lappend registers $inst
            incr found
        }
        set inst [spare_driver [[spare_input $inst] getNet]]
    }
}
if {$ports != 265 || [llength $registers] != 530} {
    error "spare leaves: expected 265 response ports and 530 registers, found $ports and [llength $registers]"
}

# Where a clock net comes from: the port or the gate above its buffers
proc spare_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [lmap bterm [$net getBTerms] {$bterm getName}]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Register leaves of the registers' own clock: nets driven by a tree buffer
# that clock registers and come from the same source
set source [spare_source [[[lindex $registers 0] findITerm CLK] getNet]]
set candidates {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set has_register 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            set has_register 1
            break
        }
    }
    if {$has_register && [spare_source $net] eq $source} {
        lappend candidates [$driver getInst]
    }
}

# Landing sites, mirrored about the die's centre line, sorted west to east
# and cut into groups, one a leaf
set die [$block getDieArea]
set axis [expr {[$die xMin] + [$die xMax]}]
set sites {}
foreach inst $registers {
    set box [$inst getBBox]
    lappend sites [list [expr {$axis - ([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sites [lsort -integer -index 0 $sites]
set groups {}
for {set first 0} {$first < [llength $sites]} {incr first $per_leaf} {
    set group [lrange $sites $first [expr {$first + $per_leaf - 1}]]
    set x [expr {round(double([tcl::mathop::+ {*}[lmap site $group {lindex $site 0}]]) / [llength $group])}]
    set y [expr {round(double([tcl::mathop::+ {*}[lmap site $group {lindex $site 1}]]) / [llength $group])}]
    lappend groups [list $x $y [llength $group]]
}

# The nearest register leaf buffer to a point
proc spare_nearest {candidates x y} {
    set best ""
    foreach buffer $candidates {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    return $best
}

# Trunks: the leaves hang in sets of SPARE_TRUNK_LEAVES on a trunk buffer at
# their centre, which takes the net two levels above the nearest register
# leaf. A spare leaf then sits as deep in the tree as a register leaf, and
# the parent nets of the register leaves carry no new load. Hung straight on
# those parents, the leaves came out up to 100 ps late once loaded (ECO
# trial on the tree of top run 11).
set per_trunk [expr {[info exists ::env(SPARE_TRUNK_LEAVES)] ? $::env(SPARE_TRUNK_LEAVES) : 6}]
set index 0
set trunk_index 0
for {set first 0} {$first < [llength $groups]} {incr first $per_trunk} {
    set members [lrange $groups $first [expr {$first + $per_trunk - 1}]]
    set tx [expr {round(double([tcl::mathop::+ {*}[lmap group $members {lindex $group 0}]]) / [llength $members])}]
    set ty [expr {round(double([tcl::mathop::+ {*}[lmap group $members {lindex $group 1}]]) / [llength $members])}]
    set nearest [spare_nearest $candidates $tx $ty]
    set parent_driver [spare_driver [[$nearest findITerm A] getNet]]
    if {![string match BUF* [[$parent_driver getMaster] getName]]} {
        error "spare trunk $trunk_index: [$parent_driver getName] above [$nearest getName] is no buffer"
    }
    set grandparent [[$parent_driver findITerm A] getNet]

    set trunk [odb::dbInst_create $block $leaf_master spare_trunk_$trunk_index]
    set trunk_net [odb::dbNet_create $block spare_trunk_${trunk_index}_clk]
    $trunk_net setSigType CLOCK
    [$trunk findITerm A] connect $grandparent
    [$trunk findITerm Y] connect $trunk_net
    $trunk setLocation $tx $ty
    $trunk setPlacementStatus PLACED
    puts [format "spare_trunk_%d at (%.1f, %.1f) um on %s, above %s and %s, for %d leaves" $trunk_index \
        [expr {$tx / double($micron)}] [expr {$ty / double($micron)}] [$grandparent getName] \
        [$parent_driver getName] [$nearest getName] [llength $members]]

    foreach group $members {
        lassign $group x y count
        set leaf [odb::dbInst_create $block $leaf_master spare_leaf_$index]
        set net [odb::dbNet_create $block spare_leaf_${index}_clk]
        $net setSigType CLOCK
        [$leaf findITerm A] connect $trunk_net
        [$leaf findITerm Y] connect $net
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        foreach side {0 1} {
            set load [odb::dbInst_create $block $load_master spare_leaf_${index}_load_$side]
            [$load findITerm A] connect $net
            $load setLocation [expr {$x + ($side ? 1 : -1) * 8 * $micron}] $y
            $load setPlacementStatus PLACED
        }
        puts [format "spare_leaf_%d at (%.1f, %.1f) um on spare_trunk_%d, for %d landing sites" $index \
            [expr {$x / double($micron)}] [expr {$y / double($micron)}] $trunk_index $count]
        incr index
    }
    incr trunk_index
}
puts "Spare leaves: $index on $trunk_index trunks for [llength $registers] response registers, clocked from $source"
detailed_placement
