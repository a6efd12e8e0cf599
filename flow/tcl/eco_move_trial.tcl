# Trial of the interface ECO's register move on a copy of the base top
# Runs through ORFS's run target in FLOW_VARIANT eco_trial. Without
# ECO_TRIAL_MEASURE it moves the response registers and routes them again.
# With ECO_TRIAL_MEASURE set to before or after, it reports the clock at the
# moved registers, their leaves and the port registers, with the one corner
# that CORNERS names.

set results $::env(RESULTS_DIR)
set record $results/moved_registers.txt

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# Data input of a cell on the response path
# The valid flops have a synchronous reset in front of D, so at a gate with
# several inputs the one on the net with the fewest loads is taken, which is
# never the reset.
proc input_of {inst} {
    if {[[$inst getMaster] isSequential]} {
        return [$inst findITerm D]
    }
    set chosen ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads [llength [[$iterm getNet] getITerms]]
        if {$chosen eq "" || $loads < $fewest} {
            set chosen $iterm
            set fewest $loads
        }
    }
    if {$chosen eq ""} {
        error "[$inst getName] has no input"
    }
    return $chosen
}

# Cells behind a port up to the merge register: the flops nearest first,
# then the buffers and inverters between them
proc response_path {bterm} {
    set flops {}
    set others {}
    set inst [driver_of [$bterm getNet]]
    while {1} {
        if {[[$inst getMaster] isSequential]} {
            if {[llength $flops] == 2} {
                return [list $flops $others]
            }
            lappend flops $inst
        } else {
            lappend others $inst
        }
        set inst [driver_of [[input_of $inst] getNet]]
    }
}

proc is_register {inst} {
    return [string match *DF* [[$inst getMaster] getName]]
}

# Where a clock net comes from: the port or the gate above its buffers
proc clock_source {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                return [[lindex $bterms 0] getName]
            }
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Whether a clock net reaches a sink (a register, clock gate, SRAM or
# partition clock pin) through buffers and inverters. The tree builder's
# dummy loads drive nothing and are no sinks.
proc clocks_a_sink {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [is_register $inst] || [string match ICG* $name]} {
            return 1
        }
        if {[string match BUF* $name] || [string match INV* $name]} {
            set out [$inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL" && [clocks_a_sink [$out getNet]]} {
                return 1
            }
        }
    }
    return 0
}

# Clock buffers that clock something
proc busy_clock_buffers {block} {
    set busy {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        if {[clocks_a_sink $net]} {
            lappend busy [[$driver getInst] getName]
        }
    }
    return $busy
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

if {[info exists ::env(ECO_TRIAL_MEASURE)]} {
    # Clock report on one corner
    # The constraints are read as sign-off reads them in functional mode, so
    # the scan enable is held low and the clock gates follow their enables.
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    set state $::env(ECO_TRIAL_MEASURE)
    set stem [dict get {before 6_0_eco_input after 6_eco_trial} $state]
    read_db $results/$stem.odb
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    source $::env(LDC_SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set corner [lindex $::env(CORNERS) 0]
    if {[file exists $results/$stem.spef]} {
        read_spef $results/$stem.spef
        set parasitics "extracted"
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
    set_propagated_clock [all_clocks]
    set scene [sta::cmd_scene]
    puts "ECO trial clock report: $state, corner $corner, $parasitics parasitics"

    set moved {}
    set leaves {}
    set file [open $record]
    foreach line [split [string trim [read $file]] \n] {
        lassign $line name role old_leaf new_leaf
        lappend moved [list $name $role]
        dict set leaves $old_leaf old
        if {![dict exists $leaves $new_leaf]} {
            dict set leaves $new_leaf new
        }
    }
    close $file

    # Moved registers
    set slews {}
    set worst {}
    foreach entry $moved {
        lassign $entry name role
        set pin [get_pins $name/CLK]
        set slew [get_property $pin slew_max]
        lappend slews $slew
        lappend worst [list $slew $name [get_property $pin arrival_max_rise]]
    }
    set over 0
    foreach slew $slews {
        if {$slew > 60} {
            incr over
        }
    }
    puts [format "Moved registers: %d, clock slew max %.1f ps, mean %.1f ps, %d above 60 ps" \
        [llength $slews] [tcl::mathfunc::max {*}$slews] \
        [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}] $over]
    foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 4] {
        lassign $entry slew name arrival
        puts [format "  %-48s slew %6.1f ps  arrival %6.1f ps" $name $slew $arrival]
    }

    # Leaves that lost or gained registers
    puts [format "%-28s %-4s %-20s %5s %9s %9s %9s" leaf side driver sinks load_fF slew_ps sink_slew]
    dict for {leaf side} $leaves {
        set net [get_nets $leaf]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set sinks [get_pins -of_objects $net -filter "direction == input"]
        set sink_slew [tcl::mathfunc::max 0 {*}[lmap pin $sinks {get_property $pin slew_max}]]
        puts [format "%-28s %-4s %-20s %5d %9.2f %9.1f %9.1f" $leaf $side \
            [get_property [get_cells -of_objects $driver] ref_name] [llength $sinks] \
            [expr {[$net capacitance $scene max] * 1e15}] [get_property $driver slew_max] $sink_slew]
    }

    # Registers at the ports, on the core clock
    # Scan and reset pins are left out: scan is idle in functional mode and
    # the resets reach only their synchronizers.
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs {}
    set outputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name ni $clock_ports && ![regexp {^(scan_|test_mode|rst_n|ctrl_rst_n)} $name]} {
            lappend inputs $port
        }
    }
    foreach port [all_outputs] {
        if {![string match scan_* [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set registers {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to $outputs -startpoints_only -flat]] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ne "NULL" && [is_register $inst]} {
            dict set registers [$inst getName] 1
        }
    }
    set arrivals {}
    foreach name [dict keys $registers] {
        set pin [get_pins $name/CLK]
        if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            dict set arrivals $name [get_property $pin arrival_max_rise]
        }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set deviations [lmap value $values {expr {abs($value - $mean)}}]
    puts [format "Port registers on clk: %d, insertion mean %.1f ps, min %.1f, max %.1f, largest distance from the mean %.1f ps" \
        [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [tcl::mathfunc::max {*}$deviations]]
    set response {}
    foreach entry $moved {
        lassign $entry name role
        if {$role eq "output" && [dict exists $arrivals $name]} {
            lappend response [dict get $arrivals $name]
        }
    }
    if {[llength $response] != 265} {
        error "found [llength $response] of the 265 response output registers among the port registers"
    }
    puts [format "Response output registers: insertion min %.1f, max %.1f ps, largest distance from the mean %.1f ps" \
        [tcl::mathfunc::min {*}$response] [tcl::mathfunc::max {*}$response] \
        [tcl::mathfunc::max {*}[lmap value $response {expr {abs($value - $mean)}}]]]
    puts "Worst port registers:"
    set ranked [lsort -real -decreasing -stride 2 -index 1 \
        [dict map {name value} $arrivals {expr {abs($value - $mean)}}]]
    foreach {name distance} [lrange $ranked 0 9] {
        puts [format "  %-48s arrival %6.1f ps, %+6.1f from the mean" $name \
            [dict get $arrivals $name] [expr {[dict get $arrivals $name] - $mean}]]
    }
    exit
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set route $::env(ECO_TRIAL_ROUTE)

# Registers of the response leg
# Each tp_rsp port is traced back through its buffers to the output register
# and the leg register. Only these two move in the ECO, since the merge
# register stays at the centre.
set moving [dict create]
set leg_cells [dict create]
foreach bterm [$block getBTerms] {
    if {![string match tp_rsp_* [$bterm getName]]} {
        continue
    }
    lassign [response_path $bterm] flops others
    lassign $flops output leg
    dict set moving [$output getName] [list $output output]
    dict set moving [$leg getName] [list $leg leg]
    foreach inst $others {
        dict set leg_cells [$inst getName] $inst
    }
}
set path_cells [dict size $leg_cells]
set ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] tp_rsp_*]]
if {$ports != 265 || [dict size $moving] != 530} {
    error "expected 265 response ports and 530 registers, found $ports and [dict size $moving]"
}
puts "Response ports: $ports, registers to move: [dict size $moving]"

# Places and statuses before the move
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
    dict set status [$inst getName] [$inst getPlacementStatus]
}

# Existing leaves: nets driven by a tree buffer that clock registers other
# than the ones that move
set leaves {}
set leaf_pins [dict create]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst] && ![dict exists $moving [$inst getName]]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves [list $net [clock_source $net] {*}[centre_of [$driver getInst]]]
        dict set leaf_pins [$net getName] $registers
    }
}
puts "Existing leaves: [llength $leaves]"
set busy_before [busy_clock_buffers $block]

if {$route} {
    remove_fillers
}
# With ECO_TRIAL_ROUTE at 2 only the touched nets are routed again, and the
# other wires, those of the clock tree included, stay as they are.
if {$route == 2} {
    source $::env(FASTROUTE_TCL)
    source $::env(LDC_ROOT)/flow/tcl/top_grt_layers.tcl
    global_route -start_incremental
}

# Mirror about the strip centre
# The output and leg registers go as far west of the centre as they stood
# east of it, and so do the buffers and inverters of the leg and the
# response pins, as in the ECO itself. Every other cell is locked while the
# legalizer finds them a site, so nothing else moves, the clock tree
# included.
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set mirrored [dict create]
dict for {name entry} $moving {
    dict set mirrored $name [lindex $entry 0]
}
dict for {name inst} $leg_cells {
    dict set mirrored $name $inst
}
set grouped 0
dict for {name inst} $mirrored {
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $centre - [$box xMax]}] [$box yMin]
    $inst setPlacementStatus PLACED
    if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
        incr grouped
    }
}
if {$grouped} {
    puts "Taken out of their placement group: $grouped"
}
foreach inst [$block getInsts] {
    if {![dict exists $mirrored [$inst getName]] && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name] && ![dict exists $mirrored $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
}
check_placement -verbose

# Response pins
# The write channel's pins hold the west end of the north edge on M5, so
# the response pins go on M3 there, each at its mirror image.
set pin_layer M3
set pins_moved 0
foreach bterm [$block getBTerms] {
    if {![string match tp_rsp_* [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {(2 * $centre - ([$box xMin] + [$box xMax]) / 2) / double($micron)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / double($micron)}]
    place_pin -pin_name [$bterm getName] -layer $pin_layer -location [list $x $y] -pin_size {0.072 0.288} -force_to_die_boundary
    incr pins_moved
}
puts "Response pins moved to the west end on $pin_layer: $pins_moved"

# Each moved register joins the nearest leaf from the same clock source
# ECO_TRIAL_LEAF_PINS, if set, passes over a leaf that already clocks that
# many registers, to spread the moved ones over more leaves.
set limit 0
if {[info exists ::env(ECO_TRIAL_LEAF_PINS)]} {
    set limit $::env(ECO_TRIAL_LEAF_PINS)
}

# Where the base tree has spare leaves for the move (flow/tcl/spare_leaves.tcl),
# the registers join those as they were built: sorted west to east and cut
# into groups of SPARE_LEAF_PINS, the n-th group on spare_leaf_n.
set spares {}
foreach net [$block getNets] {
    if {[regexp {^spare_leaf_(\d+)_clk$} [$net getName] -> index]} {
        lappend spares [list $index $net]
    }
}
set spare_of [dict create]
if {[llength $spares]} {
    set spares [lsort -integer -index 0 $spares]
    set per_leaf [expr {[info exists ::env(SPARE_LEAF_PINS)] ? $::env(SPARE_LEAF_PINS) : 30}]
    set order {}
    dict for {name entry} $moving {
        lappend order [list $name [lindex [centre_of [lindex $entry 0]] 0]]
    }
    set position 0
    foreach item [lsort -integer -index 1 $order] {
        set group [expr {$position / $per_leaf}]
        if {$group >= [llength $spares]} {
            error "more moved registers than the spare leaves take"
        }
        dict set spare_of [lindex $item 0] [lindex $spares $group 1]
        incr position
    }
    puts "Spare leaves: [llength $spares], $per_leaf moved registers each, west to east"
}
set touched [dict create]
set joined [dict create]
set records {}
set distances {}
dict for {name entry} $moving {
    lassign $entry inst role
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    set source [clock_source $old]
    lassign [centre_of $inst] x y
    set best ""
    set candidates $leaves
    if {[dict exists $spare_of $name]} {
        set best [dict get $spare_of $name]
        lassign [centre_of [[$best getFirstOutput] getInst]] bx by
        set best_distance [expr {abs($bx - $x) + abs($by - $y)}]
        set candidates {}
    }
    foreach leaf $candidates {
        lassign $leaf net leaf_source bx by
        if {$leaf_source ne $source || ($limit && [dict get $leaf_pins [$net getName]] >= $limit)} {
            continue
        }
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf from $source for $name"
    }
    $clock_pin disconnect
    $clock_pin connect $best
    dict set touched [$old getName] $old
    dict lappend joined [$best getName] $name
    dict incr leaf_pins [$best getName]
    lappend distances [expr {$best_distance / double($micron)}]
    lappend records [list $name $role [$old getName] [$best getName]]
}
puts [format "Clock pins moved to %d leaves, %.1f to %.1f um from the leaf buffer" [dict size $joined] \
    [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
dict for {leaf names} $joined {
    set net [$block findNet $leaf]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    puts [format "  %-28s %-20s %3d clock pins, %3d of them moved" $leaf \
        [[[[$net getFirstOutput] getInst] getMaster] getName] $registers [llength $names]]
}
set idle 0
dict for {name net} $touched {
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} {
            incr registers
        }
    }
    if {!$registers} {
        incr idle
        puts "  idle leaf [[[$net getFirstOutput] getInst] getName] on [$net getName]"
    }
}
puts "Leaves left clocking no register: $idle"

# Clock buffers that the move leaves with nothing to clock: the ECO keeps
# them in place, so the trial's frozen check lists them with the moved
# registers (build/.../frozen.toml, included by the trial's configuration)
set busy_after [busy_clock_buffers $block]
set idle_buffers {}
foreach name $busy_before {
    if {$name ni $busy_after} {
        lappend idle_buffers $name
    }
}
puts "Clock buffers left clocking nothing: [llength $idle_buffers]"
set file [open $record w]
puts $file [join $records \n]
close $file

# Moved cells against the ECO's 12% of the top's standard cells
set moved 0
set standard 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [is_physical_only_master $master]} {
        continue
    }
    incr standard
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
        incr moved
        if {![dict exists $mirrored $name]} {
            puts "Moved although held: $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
puts [format "Moved cells: %d of %d standard cells (%.2f%%)" $moved $standard [expr {100.0 * $moved / $standard}]]
puts "Of them buffers and inverters of the leg: $path_cells"

set file [open $results/frozen.toml w]
puts $file "# Written by flow/tcl/eco_move_trial.tcl for this trial's database; do not edit."
puts $file "\[frozen\]"
puts $file "start = \"[string map [list $::env(LDC_ROOT)/ {}] $results]/6_0_eco_input.odb\""
puts $file "keep = \[\"ports\", \"logic\", \"clock_tree\", \"placement\", \"outline\"\]"
# Leg cells that the legalizer left where they stood are not listed, and
# the spare leaves, which clocked only their dummy loads before, count as
# joining the tree.
set except [list u_return_merge/out_* u_return_merge/leg_* spare_leaf_*]
foreach name [dict keys $leg_cells] {
    if {[dict get $before $name] ne [[dict get $leg_cells $name] getLocation]} {
        lappend except $name
    }
}
lappend except {*}$idle_buffers
puts $file "except = \[[join [lmap name $except {format {"%s"} [string map {\\ \\\\} $name]}] {, }]\]"
puts $file "reason = \"the ECO moves the response pins to the west end of the north edge, and the response output and leg registers with the leg's buffers and inverters west, and joins the registers to the spare leaves that the base tree holds for them; the [llength $idle_buffers] clock buffers that clocked only those registers stay in place with nothing to clock\""
close $file

puts "Nets on moved cells: [dict size $touched]"
if {$route == 2} {
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
} elseif {$route} {
    # The whole top is routed again. Of run 20's routed base it took 11
    # minutes of global and 90 of detailed routing at 4 threads, while the
    # incremental route, which keeps the other wires, converged more slowly
    # and was stopped in its third pass (review R8).
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
        $net clearGuides
    }
    puts "Wires removed: $destroyed nets"
    source $::env(FASTROUTE_TCL)
    source $::env(LDC_ROOT)/flow/tcl/top_grt_layers.tcl
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
}

if {$route} {
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_trial_route_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    write_db $results/6_eco_trial.odb

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/6_eco_trial.spef
    file delete $::env(DESIGN_NAME).totCap
} else {
    write_db $results/6_eco_trial.odb
}
