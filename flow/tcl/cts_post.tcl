# After the clock tree: SRAM clock pins onto the register tree, port budgets
# from the tree, then setup and hold repair

set block [ord::get_db_block]

# A net that reaches the clock port through buffers alone
proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# Ungated leaves of the tree: nets driven by a tree buffer that clock registers
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            if {[ungated $net]} {
                lappend leaves $net
            }
            break
        }
    }
}
if {[llength $::sram_clock_pins] && ![llength $leaves]} {
    error "no leaf of the register tree to take the SRAM clock pins"
}

# Each SRAM clock pin joins the leaf whose buffer is nearest
foreach entry $::sram_clock_pins {
    lassign $entry inst_name root_name
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net $leaves {
        set buffer [[$net getFirstOutput] getInst]
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
    puts [format "%s/clk on %s, %.1f um from its buffer" $inst_name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# The top's leaf buffers that stand far from their registers
if {[info exists ::env(LEAF_BUFFER_REACH)]} {
    source $::env(LDC_ROOT)/flow/tcl/leaf_buffers.tcl
}
source $::env(LDC_ROOT)/flow/tcl/clock_gate_balance.tcl

# The top's spare leaves for the interface ECO's moved registers
if {[info exists ::env(SPARE_LEAF_PINS)]} {
    source $::env(LDC_ROOT)/flow/tcl/spare_leaves.tcl
}

# Port budgets follow the tree's mean arrival once it exists. The flow has
# unset SDC_FILE by now, so the constraints come under our own name.
set ::clock_tree_built 1
source $::env(LDC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold repair on the fast corner runs to a few thousand buffers (the port
# inputs against the tree and links between clock branches), above the
# default cap of a fifth of the cells. Where HOLD_BUFFER_CELLS names delay
# cells, this repair alone may use them: one gives the delay of several
# buffers in less area.
set hold_cells {}
if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
    foreach name $::env(HOLD_BUFFER_CELLS) {
        set found [get_lib_cells -quiet $name]
        if {![llength $found]} {
            error "HOLD_BUFFER_CELLS: no library has $name"
        }
        lappend hold_cells {*}$found
    }
    unset_dont_use $hold_cells
}
repair_timing_helper -max_buffer_percent 40
if {[llength $hold_cells]} {
    set_dont_use $hold_cells
}
detailed_placement
check_placement -verbose
global_connect
