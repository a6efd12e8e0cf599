# Scan chains, stitched by placed location and clock branch
# Flops are grouped by the clock gate that drives them (or none), since a
# link between two branches of the tree carries their skew and wants hold
# buffers. Inside a group the flops follow one serpentine order over columns
# 5 um wide, and the groups follow each other from west to east by their
# centres. The order is then cut into equal chains. Only SDFH flops are
# chained, and the synchronizers' flops, which have an asynchronous reset,
# are not among them, so no chain can end on a synchronizer's first stage.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set column_width [expr {5 * $micron}]
set chain_count $::env(SCAN_CHAINS)
set first_chain $::env(SCAN_FIRST_CHAIN)

# The clock gate above a flop, through any buffers, or none
proc clock_branch {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# Flops in serpentine order within each group
set groups {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {($x - $core_left) / $column_width}]
    set height [expr {$column % 2 ? $y : -$y}]
    dict lappend groups [clock_branch $inst] [list $inst $column $height $x]
}
set ordered {}
dict for {branch members} $groups {
    set centre 0.0
    foreach entry $members {
        set centre [expr {$centre + [lindex $entry 3]}]
    }
    set centre [expr {$centre / [llength $members]}]
    set members [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $members]] {lindex $entry 0}]
    lappend ordered [list $centre $members]
}
set flops {}
foreach group [lsort -real -index 0 $ordered] {
    lappend flops {*}[lindex $group 1]
}
puts "Scan: [llength $flops] flops in [dict size $groups] clock branches"
set total [llength $flops]
if {$total < $chain_count} {
    error "only $total scan flops for $chain_count chains"
}

# The net that a flop's QN drives, made if the output was left open
proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block "scan_[$flop getName]_QN"]
        $pin connect $net
    }
    return $net
}

set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end

    # Chain input
    set bit [expr {$first_chain + $chain}]
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan port $bit is missing"
    }
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_$bit"]
        $scan_in connect $in_net
    }
    [[lindex $members 0] findITerm SI] connect $in_net

    # Links
    for {set index 1} {$index < [llength $members]} {incr index} {
        set previous [lindex $members [expr {$index - 1}]]
        [[lindex $members $index] findITerm SI] connect [output_net $previous]
    }

    # Chain output
    # The RTL ties scan_out low. The port leaves that net, and a port buffer
    # or tie that then drives nothing is removed.
    set tail [output_net [lindex $members end]]
    set net [$scan_out getNet]
    if {$net ne "NULL"} {
        $scan_out disconnect
    }
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            } else {
                incr loads
            }
        }
        if {$loads > 0 || [llength [$net getBTerms]] > 0} {
            break
        }
        set next "NULL"
        if {$driver ne ""} {
            set inst [$driver getInst]
            set cell [[$inst getMaster] getName]
            if {[string match BUF* $cell]} {
                set next [[$inst findITerm A] getNet]
            } elseif {![string match TIE* $cell]} {
                error "scan_out\[$bit\] is driven by [$inst getName] ($cell), not by a tie"
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
    $scan_out connect $tail
    puts "Scan chain $bit: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
