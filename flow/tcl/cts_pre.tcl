# Before the clock tree: clock wires on M5, SRAM clock pins set aside

# The return merge's region has done its work once its cells are placed.
# The tree's buffers join no group and must leave it: in top run 27 a dummy
# load that the tree builder put 28 um inside found no site within the
# legalizer's reach (DPL-0036).
set merge_group [[ord::get_db_block] findGroup return_merge]
if {$merge_group ne "NULL"} {
    set merge_region [$merge_group getRegion]
    odb::dbGroup_destroy $merge_group
    odb::dbRegion_destroy $merge_region
    puts "Region return_merge released before the clock tree"
}

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, which has 19.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own and clock
# them well ahead of the registers they talk to. Their clock pins come off
# the net here and join a leaf of the register tree afterwards.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}
puts "Set aside [llength $::sram_clock_pins] SRAM clock pins"
