# Partition views for the top: the abstract LEF and the Liberty of one corner
# Run once a corner, with CORNERS naming only that corner: with several loaded
# the fast view gets the slow clock-to-output and hides hold misses at the top.
# ABSTRACT_VIEW leaves the clock's driving cell out of the constraints, since
# the timing model would add its delay to every arc.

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

file mkdir $::env(ABSTRACT_DIR)
write_timing_model -library_name ldc_partition_$corner $::env(ABSTRACT_DIR)/ldc_partition_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/ldc_partition.lef
