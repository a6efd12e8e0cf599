# Repair of the routed top, in three sessions of one corner each
# Runs through ORFS's run target in FLOW_VARIANT eco. With both corners in
# one session the generated control clock mixes them, and hold repair there
# saw misses of about 270 ps into the register block where the fast corner
# alone has a few (top run 11), so the repair is split:
#   TOP_ECO_STEP=clock, CORNERS=fast: a repeater on the control clock
#     gate's clock wire, and clock leaves whose loads spread widely are
#     split (leaf_split.tcl); placed, not routed (6_0_eco_clock.odb)
#   TOP_ECO_STEP=route, CORNERS=slow: optionally port registers clocked
#     late move up the tree (port_clock.tcl), slew repair on the routed
#     parasitics, every signal wire goes (the clock tree's too, unless
#     TOP_ECO_KEEP_CLOCK=1), a fresh global route, slew and setup repair
#     on it, and a detailed route of the whole top (6_0_eco_routed.odb)
#   TOP_ECO_STEP=rehold, CORNERS=fast: extraction of that routing and
#     hold repair; placed, not routed (6_0_eco_reheld.odb)
#   TOP_ECO_STEP=reroute, CORNERS=slow: every signal wire goes, a fresh
#     global route, slew, capacitance and setup repair on it, and a detailed
#     route of the whole top (6_0_eco_rehold.odb), after which
#     top_touch.tcl makes the last repairs on the routed database and
#     fills it (6_1_fill.odb, from which ORFS's final report and GDS follow)
# The first two start from the base's global route (5_1_grt.odb): the base
# is not routed in detail, since the route session routes the whole top
# again.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set step $::env(TOP_ECO_STEP)
if {$step eq "clock"} {
    load_design 6_0_eco_input.odb 6_0_eco_input.sdc
} elseif {$step eq "route"} {
    load_design 6_0_eco_clock.odb 6_0_eco_input.sdc
} elseif {$step eq "rehold"} {
    # The route session's wiring is extracted in a session of its own, and
    # the project's constraints are read again on it, so that the ports'
    # delays refer to the port register that sign-off chooses on this clock
    # tree rather than the base's. In top run 24 the base's choice left 276
    # partition inputs behind the mram ports 15.4 ps short of hold at FF in
    # sign-off, where this session had met them.
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set script $results/6_0_eco_routed_extract.tcl
    set file [open $script w]
    puts $file "read_db $results/6_0_eco_routed.odb"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $file "write_spef $results/6_0_eco_routed.spef"
    close $file
    file delete $results/6_0_eco_routed.spef
    if {[catch {exec $openroad -exit -no_splash -threads $::env(NUM_CORES) $script >& $results/6_0_eco_routed_extract.log} message]} {
        error "extraction failed, see $results/6_0_eco_routed_extract.log: $message"
    }
    if {![file exists $results/6_0_eco_routed.spef]} {
        error "extraction wrote no $results/6_0_eco_routed.spef"
    }
    set file [open $results/6_0_eco_routed.sdc w]
    puts $file "read_spef $results/6_0_eco_routed.spef"
    puts $file "set ::clock_tree_built 1"
    puts $file "source $::env(SDC_FILE)"
    close $file
    load_design 6_0_eco_routed.odb 6_0_eco_routed.sdc
} elseif {$step eq "reroute"} {
    # No wiring stays, so the constraints are read without parasitics
    set file [open $results/6_0_eco_reheld.sdc w]
    puts $file "set ::clock_tree_built 1"
    puts $file "source $::env(SDC_FILE)"
    close $file
    load_design 6_0_eco_reheld.odb 6_0_eco_reheld.sdc
} else {
    error "TOP_ECO_STEP must be clock, route, rehold or reroute, not $step"
}
if {[llength $::env(CORNERS)] != 1} {
    error "the top's ECO runs one corner a session, not $::env(CORNERS)"
}
# ORFS's own steps set the cells to leave alone each time; without it the
# first repair of top run 13 used HB1xp67 delay cells as wire buffers, whose
# nets then broke the slew limit at 0.68 ns once routed
set_dont_use $::env(DONT_USE_CELLS)
if {$step in {clock route}} {
    # Placement estimates, until the route session's global route. A global
    # route here as well left the session's second one without routes to
    # many pins (EST-0026), on top run 29's base.
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Place and master of every cell, and the nets of the cells that differ
# from such a snapshot: added, resized or moved
proc eco_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}
proc eco_touched_nets {block before} {
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
                [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    return $touched
}
# The clock tree's nets: those marked clock, and upstream of them every net
# into a buffer or inverter that drives one (the control clock gate's
# repeater chain)
proc eco_clock_nets {block} {
    set kept [dict create]
    set queue {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set kept [$net getName] $net
            lappend queue $net
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial] &&
                    ![dict exists $kept [$input getName]]} {
                dict set kept [$input getName] $input
                lappend queue $input
            }
        }
    }
    return $kept
}
set before [eco_snapshot $block]

if {$step eq "clock"} {
    # A control clock gate far from its tree net gets a repeater. In top
    # run 11 it stood about 170 um from the net that clock_gate_balance.tcl
    # had moved it to, and at the routed top its clock pin had 0.38 ns of
    # slew and the gate 153 ps of delay at the fast corner, which clocked
    # the control registers 183 ps after the core registers that feed them.
    # The tree step now puts repeaters there itself, so this stands only for
    # a gate still over 60 um from its driver.
    set gate [$block findInst u_clock_reset.u_ctrl_clock_gate.u_icg]
    if {$gate eq "NULL"} {
        error "no control clock gate"
    }
    set clock_net [[$gate findITerm CLK] getNet]
    set driver [[$clock_net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    lassign [$gate getLocation] gx gy
    set distance [expr {(abs($gx - $dx) + abs($gy - $dy)) / double($micron)}]
    if {$distance > 60} {
        set x [expr {($dx + 0.4 * ($gx - $dx)) / double($micron)}]
        set y [expr {($dy + 0.4 * ($gy - $dy)) / double($micron)}]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
            -load_pins [get_pins u_clock_reset.u_ctrl_clock_gate.u_icg/CLK] \
            -location [list $x $y] -buffer_name ctrl_gate_repeater -net_name ctrl_gate_clk
        puts [format "Repeater ctrl_gate_repeater at (%.1f, %.1f) um on %s, from %s" $x $y \
            [$clock_net getName] [$driver getName]]
    } else {
        puts [format "Control clock gate %.1f um from its driver %s: no repeater" $distance [$driver getName]]
    }

    # Clock leaves whose loads spread over LEAF_SPLIT_UM (40 um by default)
    # are split. Each split cuts at the median of the loads, so a half can
    # still span too far; the split repeats, at most four times. On top
    # run 21's routed base it split 25, 8, 2 and then no leaves.
    #
    # This session no longer repairs hold. Until top run 20 it did, on the
    # routed base's parasitics, ahead of the route session; but that
    # session routes every net afresh, and on top run 21's base the hold
    # repair answered clock wires that the fresh route does not repeat:
    # four clock nets of that base's detailed routing carry 12 to 18 kohm
    # and 89 to 114 fF (clknet_leaf_184_clk_regs, clknet_leaf_1_clk_regs,
    # clknet_4_0__leaf_clk_regs, clknet_3_7__leaf_ctrl_clk), against at
    # most 46 fF on a fresh global route, and with them the session began
    # at -1,196.6 ps, after the leaf split still at -603.7 ps over 1,938
    # endpoints, inserted 8,529 hold buffers, and left the route session
    # at -1,973 ps of setup at SS on the chains it had built. Hold is
    # repaired in the rehold session, on the routing that stays.
    source $::env(LDC_ROOT)/flow/tcl/leaf_split.tcl
    set split_um [expr {[info exists ::env(LEAF_SPLIT_UM)] ? $::env(LEAF_SPLIT_UM) : 40}]
    for {set round 1} {$round <= 4} {incr round} {
        if {![llength [leaf_split $block $split_um]]} {
            break
        }
    }

    report_worst_slack -min
    report_tns -min
    remove_fillers
    detailed_placement
    check_placement -verbose
    global_connect
    # The nets to route again go to the route session, since it sees this
    # session's cells as they stand
    set file [open $results/6_0_eco_clock_nets.txt w]
    puts $file [join [dict keys [eco_touched_nets $block $before]] \n]
    close $file
    write_db $results/6_0_eco_clock.odb
    exit
}

if {$step eq "rehold"} {
    # Hold at the fast corner on the route session's own extracted wiring.
    # In top run 13 the route session came last and had taken the clock
    # nets' wires too: 234 scan links missed hold by up to 20 ps where the
    # hold session, on the base routing, had met them. In top run 14 this
    # session began at -54.4 ps over 444 endpoints and ended at -6.1 ps
    # over 8 once routed, with a 10 ps margin; the margin is now 20 ps.
    # Repair on fresh global routes inside an incremental route, as the
    # route session repairs setup, was tried on top run 23's routed
    # database: it took hold from -65.7 ps to -38.2 ps in 670 iterations
    # and then went on inserting and removing buffers, TNS stuck at
    # -3.7 ns, for over 1,000 more until it was stopped. Neither
    # -max_iterations nor -max_passes stopped the same loop in a repair on
    # placement estimates of run 23's base.
    remove_fillers
    report_worst_slack -min
    report_tns -min
    repair_timing -hold -hold_margin 20 -max_buffer_percent 10 -verbose
    report_worst_slack -min
    report_tns -min
    # Only the cells that repair added or resized are legalized: the others
    # stand firm meanwhile. In top run 14 legalization here moved cells on
    # 4,751 nets, 41 hold buffers having been added.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
                [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
    }
    # In top run 17 one hold buffer, u_return_merge/hold23381, found no
    # free site within the legalizer's default window (500 sites, 100
    # rows) among the firm cells, and the session stopped on DPL-0036. The
    # cells still illegal then take the nearest free site within 60 um;
    # the others stay firm.
    if {[catch {detailed_placement} message]} {
        puts "ECO: legalization failed ($message); again within 60 um"
        detailed_placement -max_displacement 60
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect
    puts "ECO: [dict size [eco_touched_nets $block $before]] nets on added, resized or moved cells"
    write_db $results/6_0_eco_reheld.odb
    exit
}

if {$step eq "reroute"} {
    # Every signal wire and global route goes, the clock tree's too, and
    # the whole top is routed globally afresh and then in detail, as the
    # route session does. In top run 14 the hold session routed the touched
    # nets by an incremental global route instead: begun from the guides
    # stored in the database, which claim more room than the routes they
    # came from, it finished with congestion where the route session's own
    # global route had none, and sent nets of hold buffers on detours of
    # about 700 um for pins about 54 um apart (slew up to 3.2 ns, setup
    # -2351.9 ps at SS). Its incremental detailed route had passed a
    # million violations at 60% of its first pass when it was stopped.
    #
    # Until top run 30 this route followed in the hold session, with the
    # fast corner alone, and no slew repair at SS came after it: in top
    # run 29 sign-off found 5 pins over the 320 ps limit at SS (worst
    # 339.8 ps, at u_ingress_queue/_05962_/A), on nets that the route
    # session had repaired on its own global routes, and the last repairs'
    # SLVT swaps of their drivers did not bring them under. So the route
    # now has a session of its own at the slow corner, which repairs slew
    # and capacitance on the fresh global routes, with the route session's
    # margins, before the detailed route.
    remove_fillers
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
        $net clearGuides
    }
    puts "ECO: wires and global routes of $destroyed nets removed"
    source $::env(FASTROUTE_TCL)
    source $::env(LDC_ROOT)/flow/tcl/top_grt_layers.tcl
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_tns -max
    report_check_types -max_slew -max_capacitance -violators
    global_route -start_incremental
    repair_design -slew_margin 40 -cap_margin 30
    # Setup as well, as in the route session. In top run 32 this session
    # repaired slew alone: the fresh global route after the hold session's
    # 302 hold buffers read -70.5 ps at SS, where the route session's own
    # routing had read -34.1 ps with the same SLVT clock tree, and the
    # last repairs' swaps left -79.4 ps on long paths inside the top (into
    # the register block's error log and the router's credit counters),
    # all of whose data cells were SLVT already. The same repair on run
    # 32's hold session database, on fresh global routes, took it from
    # -70.5 ps (-81.1 ps after the slew repair) to -38.1 ps (TNS -5,339.1
    # ps to -235.3 ps); it has not been carried through a detailed route.
    repair_timing -setup -setup_margin 25 -skip_last_gasp -max_iterations 300 -verbose
    detailed_placement
    check_placement -verbose
    global_connect
    global_route -end_incremental -allow_congestion
    # Setup, slew and capacitance on the repaired global routes, for the log
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_tns -max
    report_check_types -max_slew -max_capacitance -violators
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_rehold_drc.rpt -verbose 1
    global_connect
    check_placement -verbose
    # The last repairs (top_touch.tcl) follow, and fill with them
    write_db $results/6_0_eco_rehold.odb
    write_sdc -no_timestamp $results/6_0_eco_rehold.sdc
    exit
}

# Route step: slew and setup at the slow corner
# Slack and a first slew repair on placement estimates. Then every signal
# wire but the clock tree's goes, every other net is routed globally afresh, and repair
# works on parasitics from those routes, as the flow's own repair does;
# detailed routing of the whole top follows from the new routes. Four
# cheaper ways failed in top run 13:
# - repair on the routed parasitics, in which every net that repair made
#   has none: repair ended at +3 ps of setup and no slew miss, the routed
#   result at -148 ps and 84 slew misses;
# - global routes read back from the routed database, which reach only
#   some pins of many nets (EST-0026): repair stopped on them (RSZ-0074);
# - parasitics estimated from placement, which read +14 ps where the routed
#   parasitics read -46 ps, and repair stopped in its incremental route
#   (GRT-0703);
# - a fresh global route with the wires left in place, which routes only
#   the nets without wires (here that serves the clock tree).
# In top run 13 this session also took the clock tree's wires: its leaves
# were routed again, one leaf's delay at FF rose from about 51 to 89 ps, and
# 17 clock pins broke the clock slew limit. Keeping the clock nets' wires
# and guides (TOP_ECO_KEEP_CLOCK=1) failed in top run 14: the global router
# left those nets unrouted, so the estimate gave them no wire and read setup
# at -203 ps into the partitions, whose clock feeds lost their long wires,
# and repair stopped in its incremental route on GRT-0232. By default the
# clock nets are therefore routed again with the rest, and the leaves whose
# loads spread widely, which broke the slew limit in run 13, are split
# first (below).
# In the flow, global routes read setup 17 ps better than the routed
# parasitics, and its repair at a 20% slew margin left 78 pins over the
# slew limit in top run 11, so repair here keeps 25 ps, 40% and 30%.
remove_fillers
report_worst_slack -max
report_tns -max
# The base carries no repair on global routes (flow/tcl/top_grt_layers.tcl),
# so its longest nets reach this session unbuffered: in top run 21, 111
# partition inputs were over their 320 ps limit on the routed base, the
# worst at 3.03 ns, and setup read -2,546 ps at SS. Repair inside the
# incremental global route below reroutes each net after every repeater,
# which stalled ORFS's repair on such nets for over 45 minutes. So slew
# and capacitance are first repaired on placement estimates (until top run
# 27, on the base's detailed routing), which give the long nets their
# length; the repair on the fresh global routes below judges the rest.
repair_design -slew_margin 40 -cap_margin 30
report_worst_slack -max
report_tns -max
detailed_placement
# With the clock nets kept, one on a cell that the clock session added,
# resized or moved is routed again with the rest, since its wires may miss
# a pin
if {[info exists ::env(TOP_ECO_KEEP_CLOCK)] && $::env(TOP_ECO_KEEP_CLOCK)} {
    set clock_nets [eco_clock_nets $block]
} else {
    set clock_nets [dict create]
}
set file [open $results/6_0_eco_clock_nets.txt]
foreach name [split [string trim [read $file]] \n] {
    dict unset clock_nets $name
}
close $file
# Port registers clocked more than PORT_CLOCK_PS after the mean, on the
# routed base's parasitics, can move one level up the tree (port_clock.tcl).
# It is off by default: on run 14's base it found 191 port registers 40 to
# 60 ps late at SS (10 over the 47.15 ps limit), but in top run 13 the route below, which routes the
# clock nets again, brought the port skew from 62.7 ps on the base to
# 36.9 ps, so the base's figures do not say where the registers will land.
# Then clock leaves whose loads spread widely are split. The nets that
# either changes are routed again with the rest.
if {[info exists ::env(PORT_CLOCK_PS)] && $::env(PORT_CLOCK_PS) ne ""} {
    source $::env(LDC_ROOT)/flow/tcl/port_clock.tcl
    foreach name [port_clock_up $block $::env(PORT_CLOCK_PS)] {
        dict unset clock_nets $name
    }
}
source $::env(LDC_ROOT)/flow/tcl/leaf_split.tcl
set split_um [expr {[info exists ::env(LEAF_SPLIT_UM)] ? $::env(LEAF_SPLIT_UM) : 40}]
foreach name [leaf_split $block $split_um] {
    dict unset clock_nets $name
}
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $clock_nets [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
    $net clearGuides
}
puts "ECO: wires of $destroyed nets removed, [dict size $clock_nets] clock nets kept"
source $::env(FASTROUTE_TCL)
source $::env(LDC_ROOT)/flow/tcl/top_grt_layers.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
global_route -start_incremental
repair_design -slew_margin 40 -cap_margin 30
# At most 300 iterations: in top run 27 this repair reached -63.2 ps after
# 330, gained 0.5 ps in the next 110 and then stopped inside its
# incremental global route on an overflowed edge count (GRT-0229).
repair_timing -setup -setup_margin 25 -skip_last_gasp -max_iterations 300 -verbose
report_worst_slack -max
report_tns -max
detailed_placement
check_placement -verbose
global_connect
# Likewise a kept clock net on a cell that repair or legalisation moved
set moved 0
dict for {name net} [eco_touched_nets $block $before] {
    if {[dict exists $clock_nets $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr moved
        }
    }
}
puts "ECO: $moved kept clock nets on changed cells routed again"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
global_connect
write_db $results/6_0_eco_routed.odb
