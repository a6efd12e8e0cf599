# Static IR drop of the partition and the top, added rail by rail
# Usage: tclsh scripts/ir_sum.tcl PARTITION_REPORT TOP_REPORT

package require json

set limit 2.5
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts "miss: $text"
}

# Drop figures of one sign-off run: the worst net as "", and each net that
# the report names in a figure ir_drop_NET_pct
proc drops {path design} {
    if {![file exists $path]} {
        miss "no report $path"
        return {}
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} {
        miss "$path is not JSON: $report"
        return {}
    }
    if {![dict exists $report top] || [dict get $report top] ne $design} {
        miss "$path is not a report of $design"
        return {}
    }
    # An open check failed and stands on the pending list; its figures are
    # as measured.
    if {![dict exists $report checks ir status] || [dict get $report checks ir status] ni {pass fail open}} {
        miss "$path has no result of the ir check"
        return {}
    }
    set figures [dict get $report checks ir]
    set figures [expr {[dict exists $figures figures] ? [dict get $figures figures] : {}}]
    if {[dict exists $report figures]} {
        set figures [dict merge [dict get $report figures] $figures]
    }
    set found {}
    dict for {name value} $figures {
        # A check's own figures come as {value ... recorded ... scale ...}
        if {[llength $value] > 1 && [dict exists $value value]} {
            set value [dict get $value value]
        }
        if {$name eq "ir_drop_pct"} {
            dict set found "" $value
        } elseif {[regexp {^ir_drop_(.+)_pct$} $name -> net]} {
            dict set found $net $value
        }
    }
    dict for {net value} $found {
        if {![string is double -strict $value]} {
            miss "$path gives [expr {$net eq {} ? {ir_drop_pct} : "ir_drop_${net}_pct"}] as '$value'"
            return {}
        }
    }
    if {![dict exists $found ""]} {
        miss "$path has no figure ir_drop_pct"
        return {}
    }
    return $found
}

if {[llength $argv] != 2} {
    puts "usage: tclsh scripts/ir_sum.tcl PARTITION_REPORT TOP_REPORT"
    exit 2
}
lassign $argv partition_report top_report
set partition [drops $partition_report ldc_partition]
set top [drops $top_report shale_ldc]

# Each rail at each level: its own figure where the report gives one, else the
# worst net's, which can only overstate the sum
set rails {}
if {[dict size $partition] && [dict size $top]} {
    set nets [lsort -unique [concat [dict keys $partition] [dict keys $top]]]
    if {[llength $nets] > 1} {
        set nets [lsearch -all -inline -not -exact $nets ""]
    }
    foreach net $nets {
        set inside [dict get $partition [expr {[dict exists $partition $net] ? $net : ""}]]
        set outside [dict get $top [expr {[dict exists $top $net] ? $net : ""}]]
        set sum [expr {$inside + $outside}]
        set label [expr {$net eq "" ? "worst net" : $net}]
        lappend rails [format "%s %.2f + %.2f = %.2f %%" $label $inside $outside $sum]
        if {$sum > $limit} {
            miss [format "%s drops %.2f %% in the partition and %.2f %% at the top, %.2f %% in all, limit %.1f %%" \
                $label $inside $outside $sum $limit]
        }
    }
}

set figures [expr {[llength $rails] ? [join $rails {, }] : "no figures"}]
if {[llength $misses]} {
    puts "IR sum FAIL: $figures (limit $limit %)"
    exit 1
}
puts "IR sum PASS: $figures (limit $limit %)"
