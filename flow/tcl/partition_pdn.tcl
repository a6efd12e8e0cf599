# Partition power grid: M1 and M2 rails, M5 and M6 straps, pins on M6

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Row ends beside the SRAMs
# The rows stop MACRO_ROWS_HALO_X short of each SRAM, and the 5.4 um strap
# pitch can leave the last strap pair inside that halo, where no rail lies
# under it to take a via. The rails' last few um were then fed from one side
# only; with two clock buffers there, partition run 26 dropped 0.74% at that
# row end beside the east SRAM. One more strap pair, 0.5 um inside each row
# end that faces an SRAM, feeds the rails from both sides there.
set pdn_block [ord::get_db_block]
set pdn_micron [$pdn_block getDbUnitsPerMicron]
set pdn_core_left [expr {[[$pdn_block getCoreArea] xMin] / double($pdn_micron)}]
set pdn_row_halo $::env(MACRO_ROWS_HALO_X)
set pdn_pair_width [expr {0.12 + 0.072 + 0.12}]
foreach pdn_inst [$pdn_block getInsts] {
    if {[[$pdn_inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pdn_box [$pdn_inst getBBox]
    set pdn_xmin [expr {[$pdn_box xMin] / double($pdn_micron)}]
    set pdn_xmax [expr {[$pdn_box xMax] / double($pdn_micron)}]
    # The SRAMs stand at the core's sides: the rows face the other side.
    if {$pdn_xmin - $pdn_core_left < 1.0} {
        set pdn_pair_left [expr {$pdn_xmax + $pdn_row_halo + 0.5}]
    } else {
        set pdn_pair_left [expr {$pdn_xmin - $pdn_row_halo - 0.5 - $pdn_pair_width}]
    }
    # -offset places the first strap's centre from the core's left edge.
    set pdn_offset [expr {round(($pdn_pair_left + 0.06 - $pdn_core_left) / 0.002) * 0.002}]
    puts [format "Row-end strap pair beside %s at %.3f um" [$pdn_inst getName] [expr {$pdn_core_left + $pdn_offset - 0.06}]]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
        -offset $pdn_offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the whole macro, so M5 straps over
# the macro pick them up and the core grid's M6 straps join those. The core
# grid keeps 1 um off the SRAM. With 2 um, its M5 straps stopped short of the
# last VDD rail below each SRAM, which then drew its current along M1 and M2
# from beyond the SRAM's width and dropped 7.1 mV (partition run 6).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
    -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
