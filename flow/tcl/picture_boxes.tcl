# Boxes for the placement picture: cells by module, macros, soft blockages,
# pins and the global-route overflow, one "kind x1 y1 x2 y2" line each (um)

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box_line {out kind box} {
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set die [$block getDieArea]
box_line $out die $die
box_line $out core [$block getCoreArea]

# Cells, coloured by the kept module, or by the flattened module that their
# flop names carry
set owner [dict create]
foreach module [$block getModules] {
    if {$module eq [$block getTopModule]} {
        continue
    }
    foreach inst [$module getInsts] {
        dict set owner [$inst getName] [regsub {_u_\w+$} [$module getName] {}]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getType] eq "BLOCK"} {
        set kind macro
    } elseif {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
              || [string match DECAP* [$master getName]]} {
        continue
    } elseif {[string match spare_* $name]} {
        set kind spare
    } elseif {[dict exists $owner $name]} {
        set kind [dict get $owner $name]
    } elseif {[regexp {^(u_[a-z_0-9]+)[./]} $name -> module]} {
        set kind $module
    } elseif {[string match SDFH* [$master getName]]} {
        set kind flop
    } else {
        set kind other
    }
    box_line $out $kind [$inst getBBox]
}

foreach blockage [$block getBlockages] {
    box_line $out [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            box_line $out pin $box
        }
    }
}
# Overflowing gcells of a trial global route, from its congestion report
if {[info exists ::env(PICTURE_CONGESTION)] && [file exists $::env(PICTURE_CONGESTION)]} {
    set report [open $::env(PICTURE_CONGESTION)]
    while {[gets $report line] >= 0} {
        if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
            puts $out "overflow $x1 $y1 $x2 $y2"
        }
    }
    close $report
}
close $out
