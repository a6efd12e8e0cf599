# Boxes for a picture of the supply at row ends: a window of the layout with
# its macros, cells (clock cells apart), M5 straps and M2 to M5 via stacks,
# one "kind x1 y1 x2 y2" line each (um), for flow/picture.py
# PICTURE_ODB, PICTURE_BOXES, PICTURE_WINDOW ("x1 y1 x2 y2" in um)

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
lassign $::env(PICTURE_WINDOW) left bottom right top

proc box_line {out kind x1 y1 x2 y2} {
    global left bottom right top
    set x1 [expr {max($x1, $left)}]
    set y1 [expr {max($y1, $bottom)}]
    set x2 [expr {min($x2, $right)}]
    set y2 [expr {min($y2, $top)}]
    if {$x1 < $x2 && $y1 < $y2} {
        puts $out [format "%s %.3f %.3f %.3f %.3f" $kind $x1 $y1 $x2 $y2]
    }
}
proc um {value} {
    return [ord::dbu_to_microns $value]
}

puts $out [format "die %.3f %.3f %.3f %.3f" $left $bottom $right $top]
# Every kind once, empty, so that each picture gives it the same colour
foreach kind {clock_cell row_end strap_VDD via_to_rail strap_VSS} {
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind $left $bottom $left $bottom]
}

# Cells, clock cells apart
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master getType] eq "BLOCK"} {
        set kind macro
    } elseif {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        continue
    } else {
        set kind other
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && ![$master isSequential]} {
                set kind clock_cell
            }
        }
    }
    box_line $out $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Row ends
foreach row [$block getRows] {
    set box [$row getBBox]
    box_line $out row_end [expr {[um [$box xMax]] - 0.05}] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    box_line $out row_end [um [$box xMin]] [um [$box yMin]] [expr {[um [$box xMin]] + 0.05}] [um [$box yMax]]
}

# M5 straps and the stacks down to the rails
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                box_line $out strap_$name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
            } elseif {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match VIA23* [[$box getBlockVia] getName]]} {
                box_line $out via_to_rail [expr {[um [$box xMin]] - 0.1}] [expr {[um [$box yMin]] - 0.05}] \
                    [expr {[um [$box xMax]] + 0.1}] [expr {[um [$box yMax]] + 0.05}]
            }
        }
    }
}
close $out
