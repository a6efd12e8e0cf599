# Partition pins, placed from the data flow

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($micron)}]
set die_right [expr {[$die xMax] / double($micron)}]
set die_bottom [expr {[$die yMin] / double($micron)}]
set die_top [expr {[$die yMax] / double($micron)}]

# Port names matching a pattern, bus bits in ascending order
proc ports_matching {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            set bit 0
            regexp {\[(\d+)\]$} $name -> bit
            lappend found [list [regsub {\[\d+\]$} $name {}] $bit $name]
        }
    }
    if {![llength $found]} {
        error "no port matches $pattern"
    }
    return [lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] {lindex $entry 2}]
}

# Pins spread evenly along one edge, each on the nearest M5 track
proc place_edge {names y left right} {
    set track 0.048
    set offset 0.012
    set step [expr {($right - $left) / [llength $names]}]
    if {$step < 2 * $track} {
        error "[llength $names] pins do not fit between $left and $right um"
    }
    set x [expr {$left + $step / 2}]
    foreach name $names {
        set on_track [expr {$offset + round(($x - $offset) / $track) * $track}]
        place_pin -pin_name $name -layer M5 -location [list $on_track $y] \
            -pin_size {0.024 0.2} -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# North edge, west to east
# Scan and reset at the west end, towards the top's control pins. Then the
# write bus, which fills both SRAMs, read requests and slots near the CAM and
# scheduler, the clock at the centre, and events and return data on the east
# side of the decoder column.
set north {}
foreach pattern {
    scan_in* scan_out* scan_en rst
    wr_valid wr_last wr_line* wr_data* wb_credit
    rd_valid rd_id* rd_line* rd_scrub rd_credit
    slot_req slot_req_line slot_grant slot_grant_line
    clk
    evt_valid evt_uncorrectable evt_scrub evt_beat evt_line*
    ret_valid ret_id* ret_beat ret_error ret_data*
} {
    lappend north {*}[ports_matching $pattern]
}
place_edge $north $die_top [expr {$die_left + 1}] [expr {$die_right - 1}]

# South edge, in the order of the top's mram<p> ports
set south {}
foreach pattern {
    mram_cmd_valid mram_cmd_write mram_cmd_bank* mram_cmd_row*
    mram_wdata* mram_rdata* mram_rvalid
} {
    lappend south {*}[ports_matching $pattern]
}
place_edge $south $die_bottom [expr {$die_left + 1}] [expr {$die_right - 1}]

# Every signal port has its place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact [concat $north $south] [$bterm getName]] < 0} {
        error "port [$bterm getName] has no place on an edge"
    }
}
