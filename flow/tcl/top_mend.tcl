# Mends of the routed top that need wires, after the repair stage's second
# hold session and ahead of the last repairs (top_touch.tcl)
# Runs through ORFS's run target in FLOW_VARIANT eco with CORNERS=slow. In
# top run 19 two misses were left that threshold-voltage swaps could not
# mend: the slew at rebuffer22928/A (0.3215 ns against 0.32, at the end of
# 45 fF of wire from an SLVT BUFx24) and the clock slew at
# u_ingress_queue/west_data[253], which stood across the east ingress SRAM
# from its leaf buffer. Here pins over the slew or capacitance limit at SS,
# on the extracted wiring, get a repeater, and registers across a macro
# from their leaf buffer move to a nearer leaf (leaf_reach.tcl). Only the
# nets that these change are routed again, around the other wires, which
# stay (6_0_eco_mend.odb).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LDC_ROOT)/flow/tcl/extract_apart.tcl
source $::env(LDC_ROOT)/flow/tcl/leaf_reach.tcl
set results $::env(RESULTS_DIR)
if {$::env(CORNERS) ne "slow"} {
    error "the top's mend runs at the slow corner alone, not $::env(CORNERS)"
}

# Extraction in a session of its own, since it drops the router's patch
# wires from the database it reads (top run 17)
extract_apart $results/6_0_eco_rehold.odb $results/6_0_mend.spef $results/6_0_mend_extract.log
load_design 6_0_eco_rehold.odb 6_0_eco_rehold.sdc
set_dont_use $::env(DONT_USE_CELLS)
read_spef $results/6_0_mend.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
remove_fillers

set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
global_route -start_incremental

# Slew and capacitance
# A small margin, since sign-off extracts the same wires again
repair_design -slew_margin 5 -cap_margin 5

# Clock leaves
# Registers whose clock pin is over 55 ps of slew at SS may move. Sign-off
# holds clock slew to 60 ps at TT, and in top run 19 the worst clock pin
# read 84.1 ps at SS and 78.3 ps at TT.
set registers {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 55} {
        lappend registers [[sta::sta_to_db_inst [$pin instance]] getName]
    }
}
puts "MEND: [llength $registers] clock pins over 55 ps of slew"
set changed [leaf_reach $block 25 $registers]

# Legalization of the new cells alone, the others firm
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
            [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
# Cells that find no free site in the legalizer's default window take the
# nearest within 60 um, as in the second hold session. Should that fail too,
# the neighbours may move as well, and their nets are routed again with the
# rest.
if {[catch {detailed_placement} message]} {
    puts "MEND: legalization failed ($message); again within 60 um"
    if {[catch {detailed_placement -max_displacement 60} message]} {
        puts "MEND: legalization failed ($message); again with every cell free"
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        detailed_placement
    }
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets of new, resized or moved cells, and those of the moved registers
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] &&
            [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend changed [$net getName]
        }
    }
}
set changed [lsort -unique $changed]
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "MEND: [llength $changed] nets routed again: [join $changed { }]"
global_route -end_incremental -allow_congestion

# The detailed route can stop on a pin without an access point (DRT-1231)
# on a net it was not given. In top run 21 it did so at the data pins of
# the east ingress SRAM, a new pin each time when only that pin's net was
# routed again, so every net on the pin's cell goes, and the route runs
# again.
for {set attempt 1} {[llength $changed] && $attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_mend_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    if {$attempt == 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
        error "detailed route failed: $message"
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
        error "no cell for pin $pin"
    }
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend changed [$net getName]
        incr count
    }
    puts "MEND: no access point at $pin, so the $count nets of [$inst getName] are routed again too"
}
global_connect
write_db $results/6_0_eco_mend.odb
