# Routing demand of the ECO revision's westward response leg, added to a copy
# of the placed top for a trial global route

read_db $::env(LEG_TRIAL_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$buffer eq "NULL"} {
    error "no BUFx2_ASAP7_75t_R in the libraries"
}

# Data input of a cell on the response path
# The valid flops have a synchronous reset in front of D, so at a gate with
# several inputs the one on the net with the fewest loads is taken, which is
# never the reset.
proc input_of {inst} {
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# Flops behind a port, nearest first, through any buffers
proc flops_behind {bterm count} {
    set flops {}
    set net [$bterm getNet]
    set inst [driver_of $net]
    while {1} {
        lappend ::base_nets $net
        if {[[$inst getMaster] isSequential]} {
            lappend flops $inst
            if {[llength $flops] == $count} {
                return $flops
            }
        }
        set net [[input_of $inst] getNet]
        set inst [driver_of $net]
    }
}

proc wire_length {nets} {
    set length 0
    foreach net $nets {
        set box [$net getTermBBox]
        set length [expr {$length + [$box dx] + [$box dy]}]
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Response ports in today's pin order, west to east
set responses {}
foreach bterm [$block getBTerms] {
    if {[string match tp_rsp_* [$bterm getName]]} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend responses [list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] $box]
    }
}
if {![llength $responses]} {
    error "no tp_rsp_* port found"
}
set responses [lsort -integer -index 1 $responses]
puts "Response ports: [llength $responses]"

# West-end pin sites
# The east-end pins span 2 to 200 um from the east edge, so the same spread is
# moved to start 2 um from the west edge, keeping the order and each pin on an
# M5 track. A site whose track already holds a pin moves east by one track.
# LEG_TRIAL_PIN_START moves the start, for a trial with the pins elsewhere.
set die [$block getDieArea]
set pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set start 2
if {[info exists ::env(LEG_TRIAL_PIN_START)]} {
    set start $::env(LEG_TRIAL_PIN_START)
}
set shift [expr {round(([$die xMax] - 200 * $micron - [$die xMin] - $start * $micron) / double($pitch)) * $pitch}]
set taken {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] == [$die yMax]} {
                dict set taken [expr {([$box xMin] + [$box xMax]) / 2}] 1
            }
        }
    }
}

# New cells and nets, bit by bit
# The source buffer stands on the merge flop, since the flop's own output
# keeps its base net. The leg buffer goes halfway between the merge flop and
# the new pin, so that the two cycles of wire split the distance evenly.
set module [odb::dbModule_create $block eco_leg]
set group [$block findGroup return_merge]
set legalized {}
set base_nets {}
set index 0
foreach entry $responses {
    lassign $entry bterm east_x east_box
    set name [$bterm getName]
    set merge [lindex [flops_behind $bterm 3] end]
    lassign [centre_of $merge] merge_x merge_y

    set pin_x [expr {$east_x - $shift}]
    while {[dict exists $taken $pin_x]} {
        incr pin_x $pitch
    }
    dict set taken $pin_x 1
    set pin_y [$die yMax]

    set source [odb::dbInst_create $block $buffer eco_source_$index]
    set leg [odb::dbInst_create $block $buffer eco_leg_$index]
    $source setLocation $merge_x $merge_y
    $leg setLocation [expr {($merge_x + $pin_x) / 2}] [expr {($merge_y + $pin_y) / 2}]
    foreach inst [list $source $leg] {
        $inst setPlacementStatus PLACED
        $module addInst $inst
        lappend legalized $inst
    }
    if {$group ne "NULL"} {
        $group addInst $source
    }

    set west_net [odb::dbNet_create $block eco_leg_west_$index]
    set port_net [odb::dbNet_create $block eco_$name]
    odb::dbITerm_connect [$source findITerm Y] $west_net
    odb::dbITerm_connect [$leg findITerm A] $west_net
    odb::dbITerm_connect [$leg findITerm Y] $port_net

    set port [odb::dbBTerm_create $port_net eco_$name]
    $port setIoType OUTPUT
    $port setSigType SIGNAL
    set pin [odb::dbBPin_create $port]
    set half [expr {([$east_box xMax] - [$east_box xMin]) / 2}]
    odb::dbBox_create $pin [$east_box getTechLayer] [expr {$pin_x - $half}] [$east_box yMin] \
        [expr {$pin_x + $half}] [$east_box yMax]
    $pin setPlacementStatus FIRM
    incr index
}
puts "Added $index centre buffers, $index leg buffers, $index west-end ports"

# Legalization
# The base cells are held for the legalizer, so that only the new buffers move
# and the base placement stays exactly as it was.
set added [dict create]
foreach inst $legalized {
    dict set added $inst 1
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added $inst]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# Wire of both legs, as half-perimeter length
# The base figure counts every net from the merge flops to the east-end pins,
# scan links on those nets included.
set added_nets {}
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} {
        lappend added_nets $net
    }
}
puts [format "Base response leg: %d nets, %.0f um" [llength $base_nets] [wire_length $base_nets]]
puts [format "Added westward leg: %d nets, %.0f um" [llength $added_nets] [wire_length $added_nets]]

write_db $::env(LEG_TRIAL_OUTPUT)
