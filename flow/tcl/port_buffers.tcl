# Input ports that reach logic with no buffer between get one
# ORFS buffers the ports before scan is stitched, so a scan input that the
# RTL leaves unread is stitched to its first flop with no buffer. The buffer
# is made with odb, since insert_buffer crashes on a net driven by a port,
# and stands on the first load until the next legalization.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }
    set buffered 0
    foreach iterm $loads {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered} {
        continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $buffer_master "input_buffer_$name"]
    set output [odb::dbNet_create $block "input_buffer_${name}_net"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "Buffer on input [$bterm getName]"
}
