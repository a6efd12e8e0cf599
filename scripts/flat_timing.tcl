# Flat timing of shale_ldc with its four partitions, one corner a session

set corner $::env(FLAT_CORNER)
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts "miss: $text"
}

proc picoseconds {value} {
    return [expr {$value eq "none" ? $value : [format "%.1f ps" $value]}]
}

# Inputs
foreach name {FLAT_PARTITION_NETLIST FLAT_TOP_NETLIST FLAT_PARTITION_SPEF FLAT_TOP_SPEF FLAT_SDC} {
    if {![file exists $::env($name)]} {
        miss "no file $::env($name)"
    }
}
if {[llength $misses]} {
    puts "flat timing $corner FAIL: [join $misses {, }]"
    exit 1
}

# Libraries
# The partition's own Liberty view stays out, so that each copy links to its
# netlist and is timed flat.
set library_corner [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach file $::env(FLAT_LIBERTY) {
    if {[string match *asap7sc7p5t_* $file] && ![string match *_${library_corner}_* $file]} {
        miss "[file tail $file] is not a $corner library"
    }
    read_liberty $file
}

# Netlists
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design shale_ldc

set partitions [get_cells -filter "ref_name == ldc_partition" *]
if {[llength $partitions] != 4} {
    miss "[llength $partitions] partitions linked, four expected"
}

# Cells without a Liberty view break every path through them. Taps and
# fill have no pins, so they are left out.
set unknown {}
foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf] || [$inst liberty_cell] ne "NULL"} {
        continue
    }
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} {
            dict incr unknown [get_property $inst ref_name]
            break
        }
    }
    $pins finish
}
dict for {cell count} $unknown {
    miss "$count instances of $cell have no Liberty view"
}

# Parasitics
# Each file's own hierarchy divider is used while it is read, as sign-off
# does, since an extracted SPEF need not use '/'.
proc read_parasitics {path args} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
    sta::set_path_divider $divider
    read_spef {*}$args $path
    sta::set_path_divider /
}
read_parasitics $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_parasitics $::env(FLAT_PARTITION_SPEF) -path [get_full_name $partition]
}

# Every driver with a timed load has parasitics. Unused ports have none.
# An output pin on no net, such as that of a clock tree's dummy load
# (clkload*), drives nothing: the timer lists it as unannotated and gives
# the pin itself as its fanout, and in top run 17 all 2,876 drivers this
# check counted were such pins. A pin counts when it is on a net and
# reaches an endpoint other than itself.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
set floating 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set object [get_ports -quiet $name]
    if {![llength $object]} {
        set object [get_pins -quiet $name]
        if {[llength $object] == 1 && [[lindex $object 0] net] eq "NULL"} {
            incr floating
            continue
        }
    }
    if {![llength $object]} {
        lappend unannotated $name
        continue
    }
    set self [get_full_name $object]
    foreach end [get_fanout -from $object -flat -endpoints_only] {
        if {[get_full_name $end] ne $self} {
            lappend unannotated $name
            break
        }
    }
}
puts "drivers without parasitics on no net: $floating"
if {[llength $unannotated]} {
    miss "[llength $unannotated] loaded drivers have no parasitics, [lindex $unannotated 0] first"
}

# Constraints
# A routed database has its clock tree, so the SDC's port budgets count from
# the registers' mean arrival. A placed one has none, and its clocks stay ideal.
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $library_corner
set ::env(SIGNOFF_ROLE) $corner
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
if {!$ideal} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {!$ideal} {
    set_propagated_clock [all_clocks]
}

# Whole design
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Paths that cross a partition's edge, clock pins aside
set boundary {}
foreach partition $partitions {
    foreach pin [get_pins -of_objects $partition] {
        if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend boundary $pin
        }
    }
}
foreach side {max min} {
    set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        miss "no timed path crosses a partition edge ($side)"
        set crossing($side) none
        continue
    }
    set crossing($side) [sta::time_sta_ui [[lindex $ends 0] slack]]
    report_checks -through $boundary -path_delay $side -format full_clock_expanded -digits 1
}

# Verdict
foreach {label value} [list "setup WNS" $setup_wns "hold WNS" $hold_wns \
        "setup slack across partition edges" $crossing(max) "hold slack across partition edges" $crossing(min)] {
    if {$value ne "none" && $value < 0} {
        miss [format "%s is %.1f ps" $label $value]
    }
}
set figures [format "setup WNS %s TNS %s, hold WNS %s TNS %s, across partition edges setup %s hold %s, %s clocks" \
    [picoseconds $setup_wns] [picoseconds $setup_tns] [picoseconds $hold_wns] [picoseconds $hold_tns] \
    [picoseconds $crossing(max)] [picoseconds $crossing(min)] [expr {$ideal ? "ideal" : "propagated"}]]
if {[llength $misses]} {
    puts "flat timing $corner FAIL ([llength $misses] misses): $figures"
    exit 1
}
puts "flat timing $corner PASS: $figures"
