# Clock leaf buffers far from their registers
# The tree builder places a leaf buffer between its parent and its cluster.
# Where a macro stands between them, the buffer lands at the macro's edge:
# in top run 11 four of the control clock's leaf buffers stood in the
# channel between the ingress SRAMs, 40 to 50 um from their registers on
# the far side of the east SRAM, and their nets reached 116 ps of clock
# slew at the typical corner against 60. The core clock's leaves stood
# within 29 um of theirs, and its tree stays as built. Each leaf buffer
# further than LEAF_BUFFER_REACH um (30 by default) from its registers'
# mean position moves there; the parent net takes the longer wire, with
# one or two loads. The next detailed_placement legalizes it.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(LEAF_BUFFER_REACH)] ? $::env(LEAF_BUFFER_REACH) : 30}]
set moved 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] eq "FIRM"} {
        continue
    }
    set xs {}
    set ys {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [$master isBlock]} {
            # not a leaf: its loads include tree buffers or macros
            set registers -1
            break
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        incr registers
    }
    if {$registers <= 0} {
        continue
    }
    set cx [expr {round([tcl::mathfunc::double [expr [join $xs +]]] / [llength $xs])}]
    set cy [expr {round([tcl::mathfunc::double [expr [join $ys +]]] / [llength $ys])}]
    lassign [$buffer getLocation] bx by
    set distance [expr {(abs($cx - $bx) + abs($cy - $by)) / double($micron)}]
    if {$distance <= $reach} {
        continue
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    incr moved
    puts [format "Leaf buffer %s (%s, %d registers) moves %.1f um to (%.1f, %.1f) um" [$buffer getName] \
        [$net getName] $registers $distance [expr {$cx / double($micron)}] [expr {$cy / double($micron)}]]
}
puts "Leaf buffers moved to their registers: $moved"
