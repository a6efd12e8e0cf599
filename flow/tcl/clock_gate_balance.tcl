# Clock gates whose registers the tree clocks late
# The tree builder balances a clock gate's clock pin like a macro's, without
# the tree that the gate drives behind it, so at the top the control clock's
# registers were clocked 220 ps after the core clock's. Such a gate moves up
# its own driver chain, to the tree net that arrives that much earlier, and
# the tree is left as it is. How late each gate is comes from a session with
# one corner; the arrivals on the core clock's own tree, which no generated
# clock touches, are read here with both corners loaded.

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(LDC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slow-corner arrival of the clock at a net's driver
proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [slow_arrival [get_pins [string map {[ \\[ ] \\]} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]]
}

# Each move changes the netlist, and the arrivals are read again only after
# a new search: without it the walk of the next gate found no arrival and
# stopped one buffer up (top run 11, the control clock gate).
proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
        if {[dict exists $corners slow]} {
            return [dict get $corners slow]
        }
    }
    return ""
}

# Lateness of each gate's registers, from a session with the slow corner
# alone (flow/tcl/clock_gate_late.tcl)
set scratch $::env(RESULTS_DIR)/clock_gate_balance
file mkdir $scratch
write_db $scratch/input.odb
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set ::env(CLOCK_GATE_ODB) $scratch/input.odb
set ::env(CLOCK_GATE_OUT) $scratch/late.txt
file delete $scratch/late.txt
if {[catch {exec $openroad -exit -no_splash -threads 4 $::env(LDC_ROOT)/flow/tcl/clock_gate_late.tcl >& $scratch/measure.log} message]} {
    error "clock gate measurement failed, see $scratch/measure.log: $message"
}
set file [open $scratch/late.txt]
set gate_late [string trim [read $file]]
close $file
file delete $scratch/input.odb
puts [exec grep "^Ungated registers" $scratch/measure.log]

# Only a gate whose registers are at least CLOCK_GATE_LATE_PS late moves
# (50 by default; the partition is built so). At 50 ps the tree of top run
# 12 moved 24 of the ingress queue's line gates, 51 to 74 ps late, onto one
# net high in the tree, far from most of them, so the top takes 100.
set micron [$block getDbUnitsPerMicron]
set late_limit [expr {([info exists ::env(CLOCK_GATE_LATE_PS)] ? $::env(CLOCK_GATE_LATE_PS) : 50) * 1e-12}]
set repeater_reach [expr {[info exists ::env(CLOCK_GATE_REPEATER_UM)] ? $::env(CLOCK_GATE_REPEATER_UM) : ""}]
foreach entry [split $gate_late \n] {
    lassign $entry gate late
    if {$late < $late_limit} {
        continue
    }
    set gate_inst [$block findInst $gate]
    set clock_pin [$gate_inst findITerm CLK]
    set target [driver_arrival [$clock_pin getNet]]
    if {$target eq ""} {
        error "no slow-corner clock arrival at the driver of $gate"
    }
    set target [expr {$target - $late}]
    set net [$clock_pin getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set arrival [driver_arrival [$input getNet]]
        set net [$input getNet]
        if {$arrival eq "" || $arrival <= $target} {
            break
        }
    }
    $clock_pin disconnect
    $clock_pin connect $net
    puts [format "Clock gate %s %.0f ps late, its clock pin moves up to %s (%s ps, target %.0f ps)" $gate \
        [expr {$late * 1e12}] [$net getName] \
        [expr {$arrival eq "" ? "no arrival" : [format "%.0f" [expr {$arrival * 1e12}]]}] [expr {$target * 1e12}]]

    # A gate further than CLOCK_GATE_REPEATER_UM from its new driver gets a
    # chain of repeaters evenly along the way, one for each such distance
    # (the top takes 60 um; the partition none). The control clock gate of
    # top run 11 stood 170 um from it, and its clock pin had 0.38 ns of slew
    # and the gate 153 ps of delay at the fast corner once routed.
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    lassign [$gate_inst getLocation] gx gy
    set distance [expr {(abs($gx - $dx) + abs($gy - $dy)) / double($micron)}]
    if {$repeater_reach ne "" && $distance > $repeater_reach} {
        set count [expr {int($distance / $repeater_reach)}]
        set base [string map {. _ / _ \\ {} [ _ ] _} $gate]_repeater
        $clock_pin disconnect
        for {set i 1} {$i <= $count} {incr i} {
            set share [expr {$i / double($count + 1)}]
            set x [expr {($dx + $share * ($gx - $dx)) / double($micron)}]
            set y [expr {($dy + $share * ($gy - $dy)) / double($micron)}]
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ${base}_$i]
            set repeated [odb::dbNet_create $block ${base}_${i}_clk]
            $repeated setSigType CLOCK
            [$repeater findITerm A] connect $net
            [$repeater findITerm Y] connect $repeated
            $repeater setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
            $repeater setPlacementStatus PLACED
            puts [format "  %s %.0f um from %s: repeater %s at (%.1f, %.1f) um" $gate \
                $distance [$driver getName] ${base}_$i $x $y]
            set net $repeated
        }
        $clock_pin connect $net
    }
}
