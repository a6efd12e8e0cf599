# Holds a placed partition and its flow settings to the floorplan and scan
# targets. Run in openroad with CHECK_ODB set, and MAX_ROUTING_LAYER as the
# flow has it; prints CHECK FAIL lines and stops with an error on any miss.

set utilization_target 52.0
set utilization_tolerance 2.0
set keep_out 2.0
set buffer_band 10.0
set chain_count 4
set routing_top M6
set south_ports {mram_*}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "CHECK FAIL $text"
}

proc microns {value} {
    return [expr {$value / double($::micron)}]
}

# Utilization: standard cells without taps and fill, plus SRAMs, over the core
set core [$block getCoreArea]
set die [$block getDieArea]
set used 0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} {
        lappend srams $inst
    } elseif {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
puts [format "CHECK utilization %.1f %% of a %.2f x %.2f um core" $utilization [microns [$core dx]] [microns [$core dy]]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f %%, target %.0f %% within %.0f points" $utilization $utilization_target $utilization_tolerance]
}

# SRAMs: two, in the north-west and north-east corners, pins facing the centre
if {[llength $srams] != 2} {
    fail "[llength $srams] SRAMs, two expected"
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set site [expr {round(0.054 * $micron)}]
foreach sram $srams {
    set name [$sram getName]
    set box [$sram getBBox]
    set west [expr {[$box xMax] < $centre}]
    if {[$core yMax] - [$box yMax] > $site} {
        fail "$name is not flush with the core's north edge"
    }
    if {$west && [$box xMin] - [$core xMin] > $site || !$west && [$core xMax] - [$box xMax] > $site} {
        fail "$name is not in a corner of the core"
    }
    set expected [expr {$west ? "MY" : "R0"}]
    if {[$sram getOrient] ne $expected} {
        fail "$name is [$sram getOrient], $expected expected"
    }

    # Every signal pin on the side that faces the centre
    set face [expr {$west ? [$box xMax] : [$box xMin]}]
    foreach pin [$sram getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$pin getBBox]
        if {[$pin_box xMin] > $face || [$pin_box xMax] < $face} {
            fail "$name/[[$pin getMTerm] getName] does not face the centre"
            break
        }
    }

    # Keep-out: no standard cell within the halo
    set halo [expr {round($keep_out * $micron)}]
    set x1 [expr {[$box xMin] - $halo}]
    set y1 [expr {[$box yMin] - $halo}]
    set x2 [expr {[$box xMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
        if {$inst eq $sram || [[$inst getMaster] getType] eq "BLOCK"} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
            fail "[$inst getName] lies within $keep_out um of $name"
        }
    }

    # Buffer band: a soft blockage in front of the pins, the SRAM's height
    set band [expr {round($buffer_band * $micron)}]
    set found 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft]} {
            continue
        }
        set in_front [expr {$west ? [$area xMin] <= $face && [$area xMax] >= $face + $band
                                   : [$area xMax] >= $face && [$area xMin] <= $face - $band}]
        if {$in_front && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            set found 1
        }
    }
    if {!$found} {
        fail "$name has no $buffer_band um buffer band in front of its pins"
    }
}

# Pin sides: the bank group on the south edge, everything else on the north
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set south 0
    foreach pattern $south_ports {
        if {[string match $pattern $name]} {
            set south 1
        }
    }
    set edge_y [expr {$south ? [$die yMin] : [$die yMax]}]
    set placed 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] <= $edge_y && [$box yMax] >= $edge_y} {
                set placed 1
            }
            if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $routing_top] getRoutingLevel]} {
                fail "pin $name is on [[$box getTechLayer] getName], above $routing_top"
            }
        }
    }
    if {!$placed} {
        fail "pin $name is not on the [expr {$south ? "south" : "north"}] edge"
    }
}

# Routing layers: the flow's setting, the supply pins and the grid
if {![info exists ::env(MAX_ROUTING_LAYER)] || $::env(MAX_ROUTING_LAYER) ne $routing_top} {
    fail "the flow routes up to [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : {an unknown layer}}], $routing_top expected"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $routing_top} {
                    fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName], $routing_top expected"
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $routing_top] getRoutingLevel]} {
                fail "[$net getName] has grid on [$layer getName]"
                break
            }
        }
    }
}

# Scan chains: traced from scan_in to scan_out, through any buffers
proc scan_loads {net} {
    set found {}
    set visited {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[lsearch -exact $visited $net] >= 0} {
            continue
        }
        lappend visited $net
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set cell [[$inst getMaster] getName]
            if {[string match SDFH* $cell] && [[$pin getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $found $visited]
}

set scan_flops 0
set enable_nets [dict create]
foreach net [lindex [scan_loads [[$block findBTerm scan_en] getNet]] 1] {
    dict set enable_nets $net 1
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        set se [[$inst findITerm SE] getNet]
        if {$se eq "NULL" || ![dict exists $enable_nets $se]} {
            fail "[$inst getName] SE is not on scan_en"
        }
    }
}
set lengths {}
set chained 0
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "scan_in or scan_out\[$chain\] is missing"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
        lassign [scan_loads $net] next nets
        foreach visited $nets {
            if {[lsearch -exact [$visited getBTerms] $scan_out] >= 0} {
                set ended 1
            }
        }
        if {$ended || ![llength $next]} {
            break
        }
        if {[llength $next] > 1} {
            fail "chain $chain forks at [[lindex $next 0] getName]"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $seen [$flop getName]]} {
            fail "chain $chain meets [$flop getName] twice"
            break
        }
        dict set seen [$flop getName] $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {!$ended} {
        fail "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $length
    incr chained $length
}
puts "CHECK scan chains [join $lengths { }] of $scan_flops scan flops"
if {$chained != $scan_flops} {
    fail "the chains hold $chained of $scan_flops scan flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths [join $lengths { }] differ by more than one"
}
if {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    fail "more than $chain_count chains"
}

if {[llength $failures]} {
    error "floorplan check: [llength $failures] failures"
}
puts "CHECK PASS"
