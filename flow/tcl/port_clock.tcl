# Port registers clocked late move one tree level up
# Sign-off holds the registers on port paths within 47.15 ps (5% of the
# period) of the mean clock arrival at every corner. On the routed base of
# top run 13, u_clock_reset.passed, the register behind ctrl_clk_en, came
# 62.7 ps after the mean at SS: its leaf buffer (18 loads) hangs at the end
# of a long branch of the tree. A register on a port path whose latency at
# this session's corner exceeds the mean by more than threshold_ps has its
# clock pin moved from its leaf to the net that drives the leaf buffer,
# which gains it that buffer's delay; at most four registers join any one
# net, so that a trunk keeps its slew. Latencies are the sign-off's own
# (midway between early and late, from the sign-off's SDC helper that the
# constraints source), after the session's constraints and parasitics. Defines
# port_clock_up, which returns the names of the nets it changed; a register
# clocked early is reported and left.

if {[info commands ::clock_arrival::measure] eq ""} {
    source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1

proc port_clock_up {block threshold_ps} {
    lassign [::clock_arrival::measure clk] name pins means
    if {[dict size $means] != 1} {
        error "port_clock_up: expected one corner, found [dict keys $means]"
    }
    set mean [lindex [dict values $means] 0]
    set latency [dict create]
    dict for {pin corners} $pins {
        dict set latency [get_full_name $pin] [lindex [dict values $corners] 0]
    }
    # Registers on port paths: those that capture from an input or launch
    # to an output. Clock ports and partitions aside.
    set registers [dict create]
    set ends [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -flat]]
    foreach pin $ends {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] ne "BLOCK"} {
            dict set registers [get_full_name [$pin instance]] $inst
        }
    }
    set changed {}
    set moved 0
    set joined [dict create]
    set threshold [expr {$threshold_ps * 1e-12}]
    dict for {inst_name inst} $registers {
        set clock_pin "$inst_name/CLK"
        if {![dict exists $latency $clock_pin]} {
            continue
        }
        set offset [expr {[dict get $latency $clock_pin] - $mean}]
        if {abs($offset) <= $threshold} {
            continue
        }
        if {$offset < 0} {
            puts [format "Port register %s clocked %.1f ps before the mean: left" $inst_name [expr {$offset * 1e12}]]
            continue
        }
        set iterm [$inst findITerm CLK]
        set leaf [$iterm getNet]
        set buffer [[$leaf getFirstOutput] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} {
            puts [format "Port register %s clocked %.1f ps after the mean, behind %s: left" $inst_name \
                [expr {$offset * 1e12}] [$buffer getName]]
            continue
        }
        set parent [[$buffer findITerm A] getNet]
        if {[dict exists $joined [$parent getName]] && [dict get $joined [$parent getName]] >= 4} {
            puts [format "Port register %s clocked %.1f ps after the mean: left, since %s has taken four" \
                $inst_name [expr {$offset * 1e12}] [$parent getName]]
            continue
        }
        dict incr joined [$parent getName]
        $iterm disconnect
        $iterm connect $parent
        lappend changed [$leaf getName] [$parent getName]
        incr moved
        puts [format "Port register %s clocked %.1f ps after the mean: from %s to %s, ahead of %s" $inst_name \
            [expr {$offset * 1e12}] [$leaf getName] [$parent getName] [$buffer getName]]
    }
    puts [format "Port registers moved up the tree: %d of %d (mean %.1f ps)" $moved [dict size $registers] \
        [expr {$mean * 1e12}]]
    return [lsort -unique $changed]
}
