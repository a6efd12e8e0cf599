# Extraction of a routed database in an OpenROAD session of its own
# Extraction drops the router's patch wires from the database it reads, and
# in top run 17 a session that wrote its database after extracting lost
# them from the final database and GDS (sign-off's routing, DRC and LVS
# failed), so sessions that go on to write a database take their SPEF from
# here.

proc extract_apart {odb spef log} {
    set script [file rootname $spef]_extract.tcl
    set file [open $script w]
    puts $file "read_db $odb"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $file "write_spef $spef"
    close $file
    file delete $spef
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    if {[catch {exec $openroad -exit -no_splash -threads $::env(NUM_CORES) $script >& $log} message]} {
        error "extraction failed, see $log: $message"
    }
    if {![file exists $spef]} {
        error "extraction wrote no $spef"
    }
}
