# Placement report: area, cells by module and threshold voltage, and timing
# at both corners with estimated parasitics

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(LDC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set area_unit [expr {double($micron) * $micron}]

# Area and utilization
# Standard cells exclude taps and fill, as the utilization target does.
set cell_area 0
set macro_area 0
set cells 0
set flavours [dict create L 0 R 0 SL 0]
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $area_unit}]
    set name [$master getName]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr flavours $flavour
    }
    regexp {^([A-Z]+)} $name -> kind
    dict incr kinds $kind
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $area_unit}]
puts [format "REPORT core %.3f x %.3f um, %.0f um2" \
    [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}] $core_area]
puts [format "REPORT cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
puts [format "REPORT utilization %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach flavour {L R SL} {
    puts [format "REPORT vt %s %d (%.1f %%)" $flavour [dict get $flavours $flavour] \
        [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}
foreach kind {SDFH ICG BUF INV} {
    if {[dict exists $kinds $kind]} {
        puts "REPORT kind $kind [dict get $kinds $kind]"
    }
}

# Cells by module
foreach module [$block getModules] {
    puts "REPORT module [$module getName] [llength [$module getInsts]]"
}

# Timing, by corner
proc slack_of {paths} {
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
foreach corner {slow fast} {
    set setup [slack_of [find_timing_paths -path_delay max -scenes $corner -group_path_count 1]]
    set hold [slack_of [find_timing_paths -path_delay min -scenes $corner -group_path_count 1]]
    set failing [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0
    foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
    }
    puts [format "REPORT timing %s setup WNS %.1f ps TNS %.1f ps over %d endpoints, hold WNS %.1f ps" \
        $corner [expr {min($setup, 0)}] $tns [llength $failing] [expr {min($hold, 0)}]]
    puts [format "REPORT timing %s worst setup slack %.1f ps, worst hold slack %.1f ps" $corner $setup $hold]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1

# Paths within 200 ps of failing, by start and end, with buses folded
set slow_paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 200]
set pairs [dict create]
foreach path $slow_paths {
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    regsub -all {\[\d+\]} $from {[*]} from
    regsub -all {\[\d+\]} $to {[*]} to
    set key "$from -> $to"
    set slack [get_property $path slack]
    if {![dict exists $pairs $key]} {
        dict set pairs $key [list 0 $slack]
    }
    lassign [dict get $pairs $key] count worst
    dict set pairs $key [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
}
set ranked [lsort -real -index 2 [lmap key [dict keys $pairs] {list $key {*}[dict get $pairs $key]}]]
foreach entry [lrange $ranked 0 29] {
    lassign $entry key count slack
    puts [format "REPORT path %5d %7.1f %s" $count $slack $key]
}
