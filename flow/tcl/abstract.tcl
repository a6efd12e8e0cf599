# Partition views for the top: the abstract LEF and the Liberty of one corner
# Run once a corner, with CORNERS naming only that corner: with several loaded
# the fast view gets the slow clock-to-output and hides hold misses at the top.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(LDC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set corner [lindex $::env(CORNERS) 0]
set spef [file rootname $::env(ABSTRACT_ODB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
# A placed partition has no tree yet, so its clock stays ideal in the view.
if {[info exists ::env(ABSTRACT_PROPAGATED)]} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Input slews
# The timing model gives each input one setup and one hold value, taken at
# the slew that the pin has when it is written, so the top's own slew at
# the pin never reaches it: at top run 19's worst crossing, 75.6 fF on the
# top's net and 501 ps from its buffer to the partition's first cell, setup
# was 67.5 ps worse flat than through the views. The model is therefore
# written once for each slew below, with no driving cell (whose delay it
# would count into each arc), and flow/view_tables.py merges them into
# constraint tables indexed by the pin's own slew, with the last slew as
# the pins' max_transition.
file mkdir $::env(ABSTRACT_DIR)
set liberty $::env(ABSTRACT_DIR)/ldc_partition_$corner.lib
set models {}
foreach slew {0 20 40 80 160 320} {
    set_input_transition $slew [all_inputs -no_clocks]
    set model [file rootname $liberty]_$slew.lib
    write_timing_model -library_name ldc_partition_$corner $model
    lappend models $slew=$model
}

# On-chip variation and the clock's slew
# write_timing_model leaves the SDC's derates out of every arc, and takes the
# clock pin at the ideal slew, while the top brings it 117 to 122 ps at the
# outer partitions and about 20 ps at the inner ones (top run 20). At the top
# the partition's own arcs are derated like any cell, but its setup and hold
# values are not. Each input's values are therefore shifted by what the
# derates change in its worst slack, at each clock slew below, and
# flow/view_tables.py indexes them, and the outputs' tables, by the clock
# pin's slew as well, from one more model written at the second clock slew.
set clock_slews {0 130}
set inputs [all_inputs -no_clocks]
set clock_ports [get_ports clk]
set_input_transition 0 $inputs
set derated {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_ports
    foreach port $inputs {
        dict lappend derated [get_full_name $port] $clock_slew [get_property $port slack_max] [get_property $port slack_min]
    }
}
set clock_model [file rootname $liberty]_clock.lib
write_timing_model -library_name ldc_partition_$corner $clock_model
set_input_transition 0 $clock_ports
unset_timing_derate
set offsets [file rootname $liberty]_offsets.txt
set file [open $offsets w]
foreach port $inputs {
    set name [get_full_name $port]
    set nominal [list [get_property $port slack_max] [get_property $port slack_min]]
    foreach {clock_slew setup hold} [dict get $derated $name] {
        set shifts {}
        foreach derated_slack [list $setup $hold] nominal_slack $nominal {
            if {[string is double -strict $derated_slack] && [string is double -strict $nominal_slack]} {
                lappend shifts [format %.3f [expr {$nominal_slack - $derated_slack}]]
            } else {
                lappend shifts none
            }
        }
        puts $file [list $name $clock_slew {*}$shifts]
    }
}
close $file
puts [exec python3 $::env(LDC_ROOT)/flow/view_tables.py $liberty --offsets $offsets --clock-model $clock_model {*}$models]
foreach model $models {
    file delete [lindex [split $model =] 1]
}
file delete $offsets $clock_model

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/ldc_partition.lef
