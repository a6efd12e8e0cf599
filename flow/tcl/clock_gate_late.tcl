# How late each clock gate's registers are clocked, in a session of its own
# with the slow corner alone
# Run by clock_gate_balance.tcl on a copy of the tree-stage database. With
# the slow and fast corners loaded together, a generated clock's latency
# mixes them: the control clock's registers read 767 ps at the slow corner
# where one corner alone gives 918 (top run 11), so the lateness is measured
# here. Writes one line a gate: its name and the seconds by which the mean of
# its registers follows the mean of the ungated registers.

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CLOCK_GATE_ODB)
set ::clock_tree_built 1
source $::env(LDC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_propagated_clock [all_clocks]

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

set register_sum 0.0
set register_count 0
set gate_arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [dict size $corners] != 1} {
            continue
        }
        set arrival [lindex [dict values $corners] 0]
        set inst [$db_pin getInst]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            continue
        }
        set gate [clock_gate_of $inst]
        if {$gate eq ""} {
            set register_sum [expr {$register_sum + $arrival}]
            incr register_count
        } else {
            dict lappend gate_arrivals $gate $arrival
        }
    }
}
if {!$register_count} {
    error "no ungated register with a clock arrival"
}
set register_mean [expr {$register_sum / $register_count}]
set file [open $::env(CLOCK_GATE_OUT) w]
dict for {gate values} $gate_arrivals {
    set late [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $register_mean}]
    puts $file [list $gate $late]
}
close $file
puts [format "Ungated registers: %d, mean %.0f ps; clock gates: %d" $register_count \
    [expr {$register_mean * 1e12}] [dict size $gate_arrivals]]
