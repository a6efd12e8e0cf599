# Threshold-voltage swap on the routed database: every cell on a setup path
# that misses, or comes within the margin, at the slow corner takes its SLVT
# twin. The twins share footprint and pins, so no wire changes and only the
# final report and the GDS are made again. Runs through ORFS's run target in
# FLOW_VARIANT eco and writes the variant's 6_1_fill.odb.

set margin 5e-12

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_input.spef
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

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
