# Clock gates whose registers the tree clocks late
# The tree builder balances a clock gate's clock pin like a macro's, without
# the tree that the gate drives behind it, so at the top the control clock's
# registers were clocked 220 ps after the core clock's. Such a gate moves up
# its own driver chain, to the tree net that arrives that much earlier, and
# the tree is left as it is.

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(LDC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The clock gate above a register, through buffers, or none
proc clock_gate_of {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set input [$cell findITerm A]
        if {![string match BUF* [[$cell getMaster] getName]] || $input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Slow-corner arrival of the clock at a net's driver
proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [slow_arrival [get_pins [string map {[ \\[ ] \\]} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]]
}

proc slow_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
        if {[dict exists $corners slow]} {
            return [dict get $corners slow]
        }
    }
    return ""
}

set register_sum 0.0
set register_count 0
set gate_arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || ![dict exists $corners slow]} {
            continue
        }
        set inst [$db_pin getInst]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            continue
        }
        set gate [clock_gate_of $inst]
        if {$gate eq ""} {
            set register_sum [expr {$register_sum + [dict get $corners slow]}]
            incr register_count
        } else {
            dict lappend gate_arrivals $gate [dict get $corners slow]
        }
    }
}
if {$register_count} {
    set register_mean [expr {$register_sum / $register_count}]
    dict for {gate values} $gate_arrivals {
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        set late [expr {$sum / [llength $values] - $register_mean}]
        if {$late < 50e-12} {
            continue
        }
        set clock_pin [[$block findInst $gate] findITerm CLK]
        set target [driver_arrival [$clock_pin getNet]]
        if {$target eq ""} {
            continue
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
        puts [format "Clock gate %s %.0f ps late, its clock pin moves up to %s" $gate [expr {$late * 1e12}] [$net getName]]
    }
}
