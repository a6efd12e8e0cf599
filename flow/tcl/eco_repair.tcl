# Repair on the routed database: slew, unbuffered ports and hold, with the
# layout's extracted parasitics, then an incremental route of what changed.
# Runs through ORFS's run target in FLOW_VARIANT eco, and writes the
# variant's 6_1_fill.odb, from which ORFS's final report and GDS steps follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_input.spef
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Cells and places before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

source $::env(LDC_ROOT)/flow/tcl/port_buffers.tcl
global_connect

# Slew and capacitance, then hold
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose
repair_timing -setup -setup_margin 0 -skip_last_gasp -verbose
detailed_placement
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
