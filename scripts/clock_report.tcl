# Insertion delay and skew of each clock at the registers of one level, at
# each corner, from a database with a built tree. Run through ORFS's run
# target (its libraries for both corners) with CLOCK_ODB and LDC_SDC_FILE set;
# parasitics come from CLOCK_SPEF where given, else from placement.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(LDC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(CLOCK_SPEF)
    }
    set source "extracted parasitics"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimates"
}

# Register clock pins only: SRAM clock pins and partition clock pins are
# listed apart, since their arrival is not a register's.
set latencies [::clock_arrival::latencies]
if {![dict size $latencies]} {
    error "no register clock pin has a latency"
}
puts "CLOCK source: $source"
dict for {clock pins} $latencies {
    foreach corner [lsort [dict keys [lindex [dict values $pins] 0]]] {
        set values {}
        dict for {pin corners} $pins {
            lappend values [expr {[dict get $corners $corner] * 1e12}]
        }
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        puts [format "CLOCK %-10s %-5s registers %6d insertion min %6.1f mean %6.1f max %6.1f ps, skew %5.1f ps" \
            $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
            [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
}

# Macro clock pins: mean arrival of the rising edge at each corner
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {$pin eq ""} {
        continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
        set text {}
        dict for {corner seconds} $corners {
            lappend text [format "%s %.1f" $corner [expr {$seconds * 1e12}]]
        }
        puts "CLOCK macro [$inst getName] ([[$inst getMaster] getName]) $clock arrival [join $text {, }] ps"
    }
}
