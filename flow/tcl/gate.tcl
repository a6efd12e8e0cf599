# Flow gate on a placed database: constraints complete and matched, macros
# legal, every supply pin on its net

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GATE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
utl::teeStringBegin
read_sdc $::env(LDC_SDC_FILE)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {WARNING STA-\d+\].*(not found|no valid|ignored|unknown)} $line]} {
        lappend failures "sdc: $line"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints, unclocked registers, loops
# Inputs without a delay are left out of this check: the asynchronous
# resets have none, by design, and a set_max_delay bounds them instead.
utl::teeStringBegin
check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints \
    -loops -generated_clocks
report_checks -unconstrained -format end -group_path_count 20
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {^Warning: (.*)} $line -> text]} {
        lappend failures "timing: $text"
    }
}
foreach line [split $messages "\n"] {
    if {[regexp {\(unconstrained\)} $line]} {
        lappend failures "timing: unconstrained endpoint [lindex $line 0]"
    }
}

# Macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name $box]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name is not inside the core"
    }
    set orientation [$inst getOrient]
    set symmetric [expr {$orientation eq "R0" ||
        ($orientation eq "MY" && [$master getSymmetryY]) ||
        ($orientation eq "MX" && [$master getSymmetryX]) ||
        ($orientation eq "R180" && [$master getSymmetryX] && [$master getSymmetryY])}]
    if {!$symmetric} {
        lappend failures "macro $name has orientation $orientation, which its LEF does not allow"
    }

    # Signal pins on routing tracks
    set off_track ""
    foreach pin [$inst getITerms] {
        if {[$pin isSpecial] || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach geometry [$pin getGeometries] {
            lassign $geometry layer shape
            set grid [$block findTrackGrid $layer]
            if {$grid eq "NULL"} {
                continue
            }
            set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {[$layer getDirection] eq "HORIZONTAL" && [lsearch -exact [$grid getGridY] $middle] < 0} {
                set off_track "[[$pin getMTerm] getName] on [$layer getName]"
            }
        }
    }
    if {$off_track ne ""} {
        lappend failures "macro $name has pins off the routing tracks, such as $off_track"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name_a box_a
        lassign $second name_b box_b
        if {[string compare $name_a $name_b] >= 0} {
            continue
        }
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
            [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            lappend failures "macros $name_a and $name_b overlap"
        }
    }
}

# Supplies
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set kind [[$pin getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $kind net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    if {![llength [$net getBTerms]]} {
        lappend failures "supply net [$net getName] has no pin"
    }
    # Before detailed placement no cell sits on a rail yet, so only the grid
    # and the macros are traced then.
    set stage [expr {[info exists ::env(GATE_LEGAL)] ? {} : {-floorplanning}}]
    utl::teeStringBegin
    set status [catch {check_power_grid -net [$net getName] {*}$stage} message]
    set messages [utl::teeStringEnd]
    if {$status || [regexp -nocase {unconnected|not connected} $messages]} {
        lappend failures "supply net [$net getName] fails check_power_grid: [string trim $message]"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "GATE FAIL $failure"
    }
    error "flow gate: [llength $failures] failures"
}
puts "GATE PASS"
