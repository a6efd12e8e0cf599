# Routed repair of the partition after the Vt swaps: clock cells off weakly
# fed row ends, slew and hold, then an incremental route of what changed.
# Runs through ORFS's run target in FLOW_VARIANT eco, reads and writes the
# variant's 6_1_fill.odb (make partition-eco-route, not part of the build).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_input.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# ORFS's own steps set the cells to leave alone each time
set_dont_use $::env(DONT_USE_CELLS)

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Weak row ends
# Rows beside an SRAM stop at the macro's row halo, and where the last M5
# strap pair falls inside that halo the rows' ends draw current along the
# thin M1 and M2 rails from one side only. In top run 26 two BUFx12 clock
# buffers at such an end dropped 4.7 mV (0.74%), twice the rest of the
# partition. Clock cells there move past the last strap that reaches them.
proc strap_edges {block} {
    set edges {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                    lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            }
        }
    }
    return $edges
}

set straps [strap_edges $block]
set moves {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$macro getBBox]
    set macro_left [$box xMin]
    set macro_right [$box xMax]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] < [$box yMin] - 5000 || [$row_box yMin] > [$box yMax] + 5000} {
            continue
        }
        # Row ending at the macro's west side: the last strap wholly over it
        if {[$row_box xMax] <= $macro_left && [$row_box xMax] > $macro_left - 5000} {
            set fed [$row_box xMin]
            foreach strap $straps {
                lassign $strap x1 x2 y1 y2
                if {$x2 <= [$row_box xMax] && $y1 <= [$row_box yMin] && $y2 >= [$row_box yMax] && $x2 > $fed} {
                    set fed $x2
                }
            }
            lappend moves [list [$row_box yMin] $fed [$row_box xMax] west]
        }
        # Row starting at the macro's east side
        if {[$row_box xMin] >= $macro_right && [$row_box xMin] < $macro_right + 5000} {
            set fed [$row_box xMax]
            foreach strap $straps {
                lassign $strap x1 x2 y1 y2
                if {$x1 >= [$row_box xMin] && $y1 <= [$row_box yMin] && $y2 >= [$row_box yMax] && $x1 < $fed} {
                    set fed $x1
                }
            }
            lappend moves [list [$row_box yMin] [$row_box xMin] $fed east]
        }
    }
}

set moved 0
foreach inst [$block getInsts] {
    set clocked 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {!$clocked || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set cell [$inst getBBox]
    foreach strip $moves {
        lassign $strip row_y strip_left strip_right side
        if {[$cell yMin] != $row_y || [$cell xMax] <= $strip_left || [$cell xMin] >= $strip_right} {
            continue
        }
        set width [expr {[$cell xMax] - [$cell xMin]}]
        if {$side eq "west"} {
            set x [expr {$strip_left - $width - 1000}]
        } else {
            set x [expr {$strip_right + 1000}]
        }
        puts "ECO [$inst getName] [[$inst getMaster] getName] moves from [$cell xMin] to $x at row $row_y"
        $inst setLocation $x [$cell yMin]
        incr moved
        break
    }
}
puts "ECO: $moved clock cells move off weakly fed row ends"

# Slew, capacitance, then hold at FF with setup kept
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 4 -max_buffer_percent 5 -verbose
repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose

# Only moved, added and resized cells are legalized. Added and moved ones
# keep a site free on each side: in the first trial of this step a hold
# buffer placed against a scan flop left the flop's SE pin without an
# access point (DRT-1231) after 16 minutes of routing.
set locked {}
set placed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [$inst getLocation]} {
        lappend placed $inst
    } elseif {[dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $placed {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
if {[file exists $::env(ECO_ROUTE_PINS)]} {
    set file [open $::env(ECO_ROUTE_PINS)]
    foreach pin [split [string trim [read $file]] \n] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        puts "ECO: [$net getName] at $pin, without access in an earlier session, is routed again"
        dict set touched [$net getName] $net
    }
    close $file
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"

global_route -end_incremental

# A pin that loses its access point stops the router (DRT-1231), on a net
# that this step did not touch: in the first trial of this step a scan
# enable of the write buffer, 27 um from the nearest changed cell. A route
# tried again in the same session, with that net's wires taken off, ended at
# 617 spacing violations that no pass reduced. So the pins that the router
# names go into ECO_ROUTE_PINS and the session stops; the next session (the
# make target runs up to three) takes the wires off their nets before its
# route.
proc eco_detailed_route {} {
    set ::route_failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -droute_end_iter 64 -verbose 1} ::route_error]
}
tee -variable ::route_log eco_detailed_route
if {$::route_failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $::route_log]
    if {[llength $pins]} {
        set file [open $::env(ECO_ROUTE_PINS) a]
        foreach {match pin} $pins {
            puts $file $pin
        }
        close $file
    }
    error $::route_error
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
