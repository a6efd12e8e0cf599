# Top pins: tag-pipeline channels on the north edge, each bank group on the
# south edge under its partition's own pins, control and scan on the west edge
# Sourced by top_floorplan.tcl once the partitions stand.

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

proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[ports_matching $pattern]
    }
    return $names
}

# Pins spread evenly along a stretch of one edge, each on the nearest track
proc place_along {names edge from to} {
    set layer [expr {$edge in {north south} ? "M5" : "M6"}]
    set track [expr {$layer eq "M5" ? 0.048 : 0.064}]
    set offset [expr {$layer eq "M5" ? 0.012 : 0.016}]
    set step [expr {($to - $from) / [llength $names]}]
    if {$step < 2 * $track} {
        error "[llength $names] pins do not fit between $from and $to um"
    }
    set position [expr {$from + $step / 2}]
    foreach name $names {
        set on_track [expr {$offset + round(($position - $offset) / $track) * $track}]
        switch $edge {
            north {set location [list $on_track $::die_top]}
            south {set location [list $on_track $::die_bottom]}
            west {set location [list $::die_left $on_track]}
        }
        set size [expr {$layer eq "M5" ? {0.024 0.2} : {0.2 0.032}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}
set ::die_top $die_top
set ::die_bottom $die_bottom
set ::die_left $die_left

# North edge
# The write channel over the ingress SRAMs, so that its data comes straight
# down to the port registers above them and the channel between them, then
# the write responses, credits and read requests up to the centre, the clock
# at the centre, the responses at the east end beside their output registers.
set centre [expr {($die_left + $die_right) / 2}]
place_along [ports_of {tp_wr_valid tp_wr_ready tp_wr_id* tp_wr_fill tp_wr_set* tp_wr_way* tp_wr_last tp_wr_data*}] \
    north [expr {$die_left + 2}] $ingress_east
place_along [ports_of {tp_wrsp_valid tp_wrsp_id* tp_wrsp_declined tp_credit* tp_rd_valid tp_rd_ready tp_rd_id* tp_rd_set* tp_rd_way*}] \
    north $ingress_east [expr {$centre - 10}]
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + round(($centre - 0.012) / 0.048) * 0.048}] $die_top] \
    -pin_size {0.024 0.2} -force_to_die_boundary
place_along [ports_of {tp_rsp_valid tp_rsp_id* tp_rsp_beat tp_rsp_error tp_rsp_data*}] \
    north [expr {$die_right - 200}] [expr {$die_right - 2}]

# South edge: each mram<p> port straight under its partition's mram_* pin
foreach partition $partitions {
    regexp {(\d+)$} [$partition getName] -> group
    foreach pin [$partition getITerms] {
        set name [[$pin getMTerm] getName]
        if {![string match mram_* $name]} {
            continue
        }
        set port "mram$group[string range $name 4 end]"
        if {[$block findBTerm $port] eq "NULL"} {
            error "no port $port for [$partition getName]/$name"
        }
        set box [$pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        place_pin -pin_name $port -layer M5 -location [list $x $die_bottom] \
            -pin_size {0.024 0.2} -force_to_die_boundary
    }
}

# West edge, in the top region above the west partition
place_along [ports_of {scan_en test_mode scan_in* scan_out* rst_n ctrl_rst_n ctrl_clk_en ctrl_irq axil_*}] \
    west [expr {$partition_top + 2}] [expr {$die_top - 2}]

# Every signal port has its place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no place on an edge"
    }
}
