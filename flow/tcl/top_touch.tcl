# Last repairs of the routed top, after the repair stage (top_eco.tcl), by
# threshold-voltage swaps alone
# A cell's SLVT, LVT and RVT twins share its footprint and pins, so a swap
# moves no cell and no wire: the routed database stays as it is, and the
# parasitics that this stage extracts once hold for all of its sessions.
# Runs through ORFS's run target in FLOW_VARIANT eco, one corner a session:
#   TOP_TOUCH_STEP=clock, CORNERS=slow: extraction (6_0_touch.spef); the
#     leaf buffer of a port register clocked more than TOP_TOUCH_PORT_PS
#     (45) after the mean of the port registers takes its SLVT twin, and
#     that of one as early before the mean its RVT twin; first, since it
#     moves the registers' clocks and so their hold (6_0_touch_clock.odb)
#   TOP_TOUCH_STEP=hold, CORNERS=fast: cells
#     on data paths that miss hold or come within 5 ps, and the registers
#     that launch them, take their next slower twin (SLVT to LVT, LVT to
#     RVT), for up to four passes; then, at an endpoint still missing hold,
#     the capture register or its clock leaf may take its SLVT twin
#     (6_0_touch_hold.odb, 6_0_touch_hold.txt)
#   TOP_TOUCH_STEP=setup, CORNERS=slow: a cell swapped for hold that now
#     stands on a setup miss goes back; cells on data paths that miss
#     setup, or come within 5 ps, take their SLVT twin; at an endpoint
#     still missing setup the launching register, and then its clock leaf,
#     may take its SLVT twin (6_0_touch_setup.txt); the drivers of pins
#     over the slew limit take their SLVT twin; then fill (6_1_fill.odb)
#   TOP_TOUCH_STEP=recheck, CORNERS=fast: a launch-side swap of the setup
#     session that makes a hold miss goes back (6_1_fill.odb again, from
#     which ORFS's final report and GDS follow)
# Why swaps alone: in the trial of the second hold session on top run 14's
# database (hold margin 15 ps), sign-off left setup -52.7 ps at SS over 3 endpoints,
# hold -15.0 ps at FF over 16, slew over the limit at 4 pins (up to
# 0.374 ns) and one port register 49.0 ps after the mean against 47.15 ps.
# A full route of the top trades such misses for new ones elsewhere, and a
# detailed route of the changed nets alone around the other wires did not
# work here: with the other nets' global routes in the database the
# router took every net again (137,066 wires in track assignment), and
# with those cleared it still counted 1,137,179 violations at 40% of its
# first pass, on nets it had not been given, when it was stopped.

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
set step $::env(TOP_TOUCH_STEP)
if {[llength $::env(CORNERS)] != 1} {
    error "the top's last repairs run one corner a session, not $::env(CORNERS)"
}
if {$step eq "clock"} {
    # Extraction drops the router's patch wires, and in top run 17 this
    # session wrote its database after extracting: the final database and
    # GDS lost them, and sign-off's routing, DRC and LVS failed. So the
    # extraction runs in a session of its own that writes no database.
    set script $results/6_0_touch_extract.tcl
    set file [open $script w]
    puts $file "read_db $results/6_0_eco_rehold.odb"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $file "write_spef $results/6_0_touch.spef"
    close $file
    file delete $results/6_0_touch.spef
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    if {[catch {exec $openroad -exit -no_splash -threads $::env(NUM_CORES) $script >& $results/6_0_touch_extract.log} message]} {
        error "extraction failed, see $results/6_0_touch_extract.log: $message"
    }
    if {![file exists $results/6_0_touch.spef]} {
        error "extraction wrote no $results/6_0_touch.spef"
    }
    # Port constraints as sign-off sets them
    # The input and output delays refer to the port register nearest the
    # mean clock arrival, and the SDC that the repair stage writes keeps the
    # register chosen on the base. In top run 24 sign-off chose another one,
    # and 276 partition inputs behind the mram ports missed hold by up to
    # 15.4 ps at FF where this stage had met it. Later
    # sessions therefore read the project's constraints again on the final
    # clock tree and its parasitics.
    set file [open $results/6_0_touch.sdc w]
    puts $file "read_spef $results/6_0_touch.spef"
    puts $file "set ::clock_tree_built 1"
    puts $file "source $::env(SDC_FILE)"
    close $file
    load_design 6_0_eco_rehold.odb 6_0_eco_rehold.sdc
} elseif {$step eq "hold"} {
    load_design 6_0_touch_clock.odb 6_0_touch.sdc
} elseif {$step eq "setup"} {
    load_design 6_0_touch_hold.odb 6_0_touch.sdc
} elseif {$step eq "recheck"} {
    load_design 6_1_fill.odb 6_1_fill.sdc
} else {
    error "TOP_TOUCH_STEP must be clock, hold, setup or recheck, not $step"
}
read_spef $results/6_0_touch.spef
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

# The twin of a standard cell at threshold voltage vt (SL, L or R), or NULL
proc touch_twin {db master vt} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base]} {
        return NULL
    }
    return [$db findMaster ${base}_ASAP7_75t_$vt]
}
proc touch_vt {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        return $vt
    }
    return ""
}
# The cells on a path's data part that a swap may touch: no register,
# clock gate, clock buffer, macro or partition; with launch set, the
# launching register too
proc touch_path_cells {path {launch 0}} {
    set cells [dict create]
    if {$launch} {
        set start [sta::sta_to_db_pin [get_property $path startpoint]]
        if {$start ne "NULL" && [$start getInst] ne "NULL"} {
            set inst [$start getInst]
            set master [$inst getMaster]
            if {[$master getType] ne "BLOCK" && [$master isSequential] && ![string match ICG* [$master getName]] &&
                    ![$inst isDoNotTouch]} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    foreach point [get_property $path points] {
        set db_pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$db_pin eq "NULL"} {
            continue
        }
        set inst [$db_pin getInst]
        if {$inst eq "NULL" || [dict exists $cells [$inst getName]]} {
            continue
        }
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] eq "BLOCK" || [$master isSequential] || [string match ICG* $name] ||
                [string match *DFF* $name] || [string match *DHL* $name] || [$inst isDoNotTouch]} {
            continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {!$clock} {
            dict set cells [$inst getName] $inst
        }
    }
    return $cells
}
proc touch_swap {inst twin why} {
    set old [[$inst getMaster] getName]
    $inst swapMaster $twin
    puts "TOUCH [$inst getName] $old -> [$twin getName] ($why)"
}

if {$step eq "clock"} {
    # Port registers: arrivals as sign-off measures them, on the registers
    # behind the ports' paths (scan, test and reset ports aside)
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    set port_ps [expr {[info exists ::env(TOP_TOUCH_PORT_PS)] ? $::env(TOP_TOUCH_PORT_PS) : 45}]
    lassign [::clock_arrival::measure clk] name pins means
    set mean [lindex [dict values $means] 0]
    set latency [dict create]
    dict for {pin corners} $pins {
        dict set latency [get_full_name $pin] [lindex [dict values $corners] 0]
    }
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_|test_mode|rst_n|ctrl_rst_n)} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set leaves [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
            continue
        }
        set clock_pin "[get_full_name [$pin instance]]/CLK"
        if {![dict exists $latency $clock_pin]} {
            continue
        }
        set offset [expr {([dict get $latency $clock_pin] - $mean) * 1e12}]
        if {abs($offset) <= $port_ps} {
            continue
        }
        set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
        dict set leaves [$leaf getName] [list $leaf [expr {$offset > 0 ? "SL" : "R"}] $offset [$inst getName]]
    }
    dict for {name entry} $leaves {
        lassign $entry leaf vt offset register
        set twin [touch_twin $db [$leaf getMaster] $vt]
        if {$twin eq "NULL" || [touch_vt [$leaf getMaster]] eq $vt} {
            puts [format "TOUCH: port register %s %.1f ps from the mean, leaf %s left" $register $offset $name]
            continue
        }
        touch_swap $leaf $twin [format "port register %s %.1f ps from the mean" $register $offset]
    }
    puts [format "TOUCH: %d port register leaves over %.0f ps from the mean (%.1f ps)" [dict size $leaves] $port_ps [expr {$mean * 1e12}]]
    write_db $results/6_0_touch_clock.odb
    exit
}

if {$step eq "hold"} {
    report_worst_slack -min
    report_tns -min
    set swapped [dict create]
    for {set pass 1} {$pass <= 4} {incr pass} {
        set paths [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 5e-12]
        if {![llength $paths]} {
            break
        }
        set count 0
        foreach path $paths {
            dict for {name inst} [touch_path_cells $path 1] {
                set vt [touch_vt [$inst getMaster]]
                set slower [dict get {SL L L R R ""} $vt]
                if {$slower eq ""} {
                    continue
                }
                set twin [touch_twin $db [$inst getMaster] $slower]
                if {$twin eq "NULL"} {
                    continue
                }
                if {![dict exists $swapped $name]} {
                    dict set swapped $name [[$inst getMaster] getName]
                }
                touch_swap $inst $twin "hold, pass $pass"
                incr count
            }
        }
        puts "TOUCH: hold pass $pass, [llength $paths] paths, $count swaps"
        if {$count == 0} {
            break
        }
    }
    # Endpoints still under 0: where every cell of the data path is RVT
    # already, the capture side is tried, the capture register's SLVT twin
    # (a different hold time) or its clock leaf's SLVT twin (an earlier
    # capture clock), in that order. The register is kept if it meets hold
    # there, otherwise the one that gives the endpoint the most slack, in
    # each case only if the design's worst hold slack is no worse and its
    # total negative hold slack is closer to 0. In top run 18 the two
    # endpoints left at -2.9 and -0.7 ps were seen to reach +3.1 ps with
    # the first's leaf and +1.3 ps with the second's register, each alone.
    # The setup session undoes such a swap where it makes a setup miss.
    for {set pass 1} {$pass <= 2} {incr pass} {
        set ends {}
        foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
            lappend ends [get_full_name [get_property $path endpoint]]
        }
        set count 0
        foreach name $ends {
            set pin [get_pins $name]
            set before [get_property $pin slack_min]
            if {$before >= 0} {
                continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "BLOCK" || ![$master isSequential] || [string match ICG* [$master getName]]} {
                continue
            }
            set candidates [list $inst]
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getFirstOutput] ne "NULL"} {
                set leaf [[[$clock getNet] getFirstOutput] getInst]
                if {[[$leaf getMaster] getType] ne "BLOCK" && ![[$leaf getMaster] isSequential] &&
                        ![string match ICG* [[$leaf getMaster] getName]]} {
                    lappend candidates $leaf
                }
            }
            set worst [worst_slack -min]
            set tns [total_negative_slack -min]
            set best {}
            set best_slack $before
            foreach candidate $candidates {
                set original [$candidate getMaster]
                if {[touch_vt $original] eq "SL"} {
                    continue
                }
                set twin [touch_twin $db $original SL]
                if {$twin eq "NULL"} {
                    continue
                }
                $candidate swapMaster $twin
                set slack [get_property [get_pins $name] slack_min]
                if {$slack > $best_slack && [worst_slack -min] >= $worst && [total_negative_slack -min] > $tns} {
                    set best $candidate
                    set best_slack $slack
                }
                $candidate swapMaster $original
                # The register alone, if it meets hold, before its leaf,
                # which moves the clock of every register on it
                if {$best_slack >= 0} {
                    break
                }
            }
            if {$best eq ""} {
                puts [format "TOUCH: %s at %.1f ps, no capture-side swap helps" $name $before]
                continue
            }
            if {![dict exists $swapped [$best getName]]} {
                dict set swapped [$best getName] [[$best getMaster] getName]
            }
            touch_swap $best [touch_twin $db [$best getMaster] SL] [format "hold at %s, capture side, %.1f to %.1f ps" $name $before $best_slack]
            incr count
        }
        puts "TOUCH: capture-side pass $pass, [llength $ends] endpoints, $count swaps"
        if {$count == 0} {
            break
        }
    }
    report_worst_slack -min
    report_tns -min
    set file [open $results/6_0_touch_hold.txt w]
    dict for {name master} $swapped {
        puts $file [list $name $master]
    }
    close $file
    write_db $results/6_0_touch_hold.odb
    exit
}

# Recheck session, at the fast corner: a launch-side swap of the setup
# session goes back where a register it concerns (the register, or every
# register on the leaf) has a hold miss on one of its data pins or outputs
if {$step eq "recheck"} {
    report_worst_slack -min
    report_tns -min
    set sta_cells [dict create]
    foreach cell [get_cells *] {
        dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
    }
    set file [open $results/6_0_touch_setup.txt]
    set back 0
    foreach line [split [string trim [read $file]] \n] {
        if {$line eq ""} {
            continue
        }
        lassign $line name original
        set inst [$block findInst $name]
        set cells [list $inst]
        if {![[$inst getMaster] isSequential]} {
            set cells {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach load [[$iterm getNet] getITerms] {
                        if {[$load isInputSignal] && [[$load getInst] getMaster] ne "NULL" &&
                                [[[$load getInst] getMaster] isSequential]} {
                            lappend cells [$load getInst]
                        }
                    }
                }
            }
        }
        set miss 0
        foreach cell $cells {
            foreach pin [get_pins -of_objects [dict get $sta_cells [$cell getName]]] {
                set direction [get_property $pin direction]
                if {($direction eq "input" || $direction eq "output") &&
                        [get_property $pin lib_pin_name] ne "CLK" && [get_property $pin slack_min] < 0} {
                    set miss 1
                    break
                }
            }
            if {$miss} {
                break
            }
        }
        if {$miss} {
            touch_swap $inst [$db findMaster $original] "hold miss through a launch-side setup swap"
            incr back
        }
    }
    close $file
    puts "TOUCH: $back launch-side swaps undone"
    report_worst_slack -min
    report_tns -min
    write_db $results/6_1_fill.odb
    exit
}

# Setup session
report_worst_slack -max
report_tns -max
# The timing graph's cells by their database names
set sta_cells [dict create]
foreach cell [get_cells *] {
    dict set sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
# Hold swaps that stand on a setup miss go back
set file [open $results/6_0_touch_hold.txt]
set back 0
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name original
    set inst [$block findInst $name]
    # A data cell: its outputs. A register swapped on the capture side: its
    # data pins and outputs. A clock leaf: those of every register on it.
    set cells [list $inst]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set cells {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne "NULL"} {
                lappend cells [$iterm getInst]
            }
        }
    }
    set miss 0
    foreach cell $cells {
        set sequential [[$cell getMaster] isSequential]
        foreach pin [get_pins -of_objects [dict get $sta_cells [$cell getName]]] {
            set direction [get_property $pin direction]
            if {$direction ne "output" && !($sequential && $direction eq "input")} {
                continue
            }
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                continue
            }
            if {[get_property $pin slack_max] < 0} {
                set miss 1
                break
            }
        }
        if {$miss} {
            break
        }
    }
    if {$miss} {
        touch_swap $inst [$db findMaster $original] "setup miss through a hold swap"
        incr back
    }
}
close $file
puts "TOUCH: $back hold swaps undone"
for {set pass 1} {$pass <= 4} {incr pass} {
    set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 5e-12]
    if {![llength $paths]} {
        break
    }
    set count 0
    foreach path $paths {
        dict for {name inst} [touch_path_cells $path] {
            if {[touch_vt [$inst getMaster]] eq "SL"} {
                continue
            }
            set twin [touch_twin $db [$inst getMaster] SL]
            if {$twin ne "NULL"} {
                touch_swap $inst $twin "setup, pass $pass"
                incr count
            }
        }
    }
    puts "TOUCH: setup pass $pass, [llength $paths] paths, $count swaps"
    if {$count == 0} {
        break
    }
}
report_worst_slack -max
report_tns -max

# Endpoints still under 0: the launch side is tried, the launching
# register's SLVT twin, then with it its clock leaf's (an earlier launch).
# The register alone is kept if it meets setup there, otherwise the step
# that gives the endpoint the most slack, in each case only if the design's
# worst setup slack is no worse and its total negative setup slack is
# closer to 0. In top run 18, u_request_router.out_scrub to u_partition3's
# rd_scrub went from -18.7 ps to -0.4 ps with the register and to +14.4 ps
# with its leaf too (worst +6.9 ps). Such a swap moves hold the other way,
# so each is listed in 6_0_touch_setup.txt, and the session at the fast
# corner that follows (TOP_TOUCH_STEP=recheck) undoes one that makes a
# hold miss.
# The endpoints and startpoints are listed before any swap: a swap updates
# the timing, and a path found before it no longer exists. In top run 32
# the session read the second path's endpoint after the first path's
# swaps and stopped on an assertion inside the timer.
set launch_swaps [dict create]
set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [sta::sta_to_db_pin [get_property $path startpoint]]]
}
foreach miss $misses {
    lassign $miss name start
    if {$start eq "NULL" || [$start getInst] eq "NULL"} {
        continue
    }
    set register [$start getInst]
    set master [$register getMaster]
    if {[$master getType] eq "BLOCK" || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set steps [list $register]
    set clock [$register findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$clock getNet] getFirstOutput] ne "NULL"} {
        set leaf [[[$clock getNet] getFirstOutput] getInst]
        if {[[$leaf getMaster] getType] ne "BLOCK" && ![[$leaf getMaster] isSequential] &&
                ![string match ICG* [[$leaf getMaster] getName]]} {
            lappend steps $leaf
        }
    }
    set pin [get_pins $name]
    set before [get_property $pin slack_max]
    if {$before >= 0} {
        continue
    }
    set worst [worst_slack -max]
    set tns [total_negative_slack -max]
    set done {}
    set best {}
    set best_slack $before
    foreach cell $steps {
        set original [$cell getMaster]
        if {[touch_vt $original] ne "SL" && [touch_twin $db $original SL] ne "NULL"} {
            $cell swapMaster [touch_twin $db $original SL]
            lappend done [list $cell $original]
        }
        set slack [get_property [get_pins $name] slack_max]
        if {$slack > $best_slack && [worst_slack -max] >= $worst && [total_negative_slack -max] > $tns} {
            set best $done
            set best_slack $slack
        }
        if {$best_slack >= 0} {
            break
        }
    }
    foreach entry [lreverse $done] {
        lassign $entry cell original
        $cell swapMaster $original
    }
    if {$best eq ""} {
        puts [format "TOUCH: %s at %.1f ps, no launch-side swap helps" $name $before]
        continue
    }
    foreach entry $best {
        lassign $entry cell original
        if {![dict exists $launch_swaps [$cell getName]]} {
            dict set launch_swaps [$cell getName] [$original getName]
        }
        touch_swap $cell [touch_twin $db $original SL] [format "setup at %s, launch side, %.1f to %.1f ps" $name $before $best_slack]
    }
}
set file [open $results/6_0_touch_setup.txt w]
dict for {name master} $launch_swaps {
    puts $file [list $name $master]
}
close $file
puts "TOUCH: [dict size $launch_swaps] launch-side swaps"
report_worst_slack -max
report_tns -max

# Slew: the driver of a standard cell's pin over the limit (320 ps at SS)
# less 10 ps, on a signal net. A partition's or an SRAM's pins are
# left: in the first version, which took them too, 472 drivers were
# swapped where sign-off had found 4 pins over the limit.
set drivers [dict create]
dict for {name cell} $sta_cells {
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {$direction ne "input" && $direction ne "output"} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew <= 310} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL" ||
                [[[sta::sta_to_db_inst $cell] getMaster] getType] eq "BLOCK"} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        if {![dict exists $drivers [$driver getName]] || [lindex [dict get $drivers [$driver getName]] 1] < $slew} {
            dict set drivers [$driver getName] [list $driver $slew]
        }
    }
}
set count 0
dict for {name entry} $drivers {
    lassign $entry inst slew
    if {[touch_vt [$inst getMaster]] eq "SL" || [[$inst getMaster] getType] eq "BLOCK"} {
        puts [format "TOUCH: %s drives %.0f ps of slew, left" $name $slew]
        continue
    }
    set twin [touch_twin $db [$inst getMaster] SL]
    if {$twin ne "NULL"} {
        touch_swap $inst $twin [format "slew %.0f ps on its net" $slew]
        incr count
    }
}
puts "TOUCH: $count drivers swapped for slew"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_tns -max

remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
exit
