# Threshold-voltage swap on the routed database: every cell on a setup path
# that misses, or comes within the margin, at the slow corner takes its SLVT
# twin, then hold misses at the fast corner and slew misses are swapped.
# The twins share footprint and pins, so no wire changes and only the
# final report and the GDS are made again. Runs through ORFS's run target in
# FLOW_VARIANT eco and writes the variant's 6_1_fill.odb.

set margin 5e-12

# ECO_INPUT names the database, constraints and parasitics to start from:
# the routed base, or the result of the routed repair after its extraction
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_0_eco_input"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb $input.sdc
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$input.spef
}
set_propagated_clock [all_clocks]
set db [ord::get_db]

set swapped 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -slack_max $margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL"} {
            continue
        }
        set inst [$db_pin getInst]
        if {$inst eq "NULL"} {
            continue
        }
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]
            || [string match *DF* $name] || [string match ICG* $name] || [string match BUFx12* $name]} {
            continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} {
            continue
        }
        $inst swapMaster $twin
        puts "ECO [$inst getName] $name -> [$twin getName]"
        incr swapped
    }
}
puts "ECO: $swapped cells take their SLVT twin"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold at the fast corner: the data cells of a path that misses take their
# slower twin (SLVT to LVT, LVT to RVT), and all of them go back if setup at
# the slow corner then misses. In top run 26 the partition's sign-off found
# one scan input 2.5 ps short of hold at FF after the tree's hold repair.
set hold_swaps {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 -slack_max 2e-12] {
    foreach point [get_property $path points] {
        set db_pin [sta::sta_to_db_pin [get_property $point pin]]
        if {$db_pin eq "NULL" || [$db_pin getInst] eq "NULL"} {
            continue
        }
        set inst [$db_pin getInst]
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential] || [string match ICG* $name] || [string match *DF* $name] ||
                ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base vt] || [lsearch -exact $hold_swaps $inst] >= 0} {
            continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $vt]]
        if {$twin eq "NULL"} {
            continue
        }
        lappend hold_swaps [list $inst $name]
        $inst swapMaster $twin
        puts "ECO [$inst getName] $name -> [$twin getName] (hold)"
    }
}
if {[llength $hold_swaps] && [sta::worst_slack_cmd max] < 0} {
    foreach entry $hold_swaps {
        lassign $entry inst name
        $inst swapMaster [$db findMaster $name]
    }
    puts "ECO: [llength $hold_swaps] hold swaps undone, setup would miss"
} else {
    puts "ECO: [llength $hold_swaps] cells take their slower twin for hold"
}

# Slew: the driver of a net with a pin over the limit (320 ps) less 10 ps
# takes its SLVT twin. In top run 26 a BUFx10 of the write buffer with 36
# loads gave 324.5 ps at FF.
set slew_swaps 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin slew_max] <= 310} {
        continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL" || [[$db_pin getNet] getSigType] eq "CLOCK"} {
        continue
    }
    set driver [[$db_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} {
        continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
        puts "ECO [$inst getName] $name -> [$twin getName] (slew)"
        incr slew_swaps
    }
}
puts "ECO: $slew_swaps drivers take their SLVT twin for slew"
report_check_types -max_slew -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
