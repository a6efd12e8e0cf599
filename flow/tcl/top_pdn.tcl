# Top power grid: M1 and M2 rails, M5 and M6 straps in the top region and
# the channels, M7 straps over the whole die that also join the partitions'
# M6 pins, then M8 and M9 up to the bumps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps of each net every 2.7 um, twice the partition's density: the
# rows in the channels between partitions are 5.9 um long, and at a 5.4 um
# pitch one strap of each net crossed them and fed their thin M1 and M2
# rails from one end. The rails at the head of the centre channel, by the
# clock tree's buffers, then dropped 20.7 mV (3.3%) against the 2% that the
# top may take (top run 11).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps of each net every 5.4 um, the pitch of the partitions' M6 supply
# pins. At 10.8 um each partition's current came up through half as many
# M6-M7 via arrays, and sign-off's static drop on VSS read 2.016% against
# the top's 2% in top run 29, at the centre of partition 3. Sign-off's
# solve, with run 29's power per cell, on top run 30's placed base read
# 2.01% on VSS with the 10.8 um pitch, 1.86% with M7 straps twice as wide,
# and 1.40% with this pitch (1.35% on VDD). Signal routes use under 1% of
# M7 (top run 29's global route: 0.17%).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart and the deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Bump layers
# The bumps stand on a 40 um grid and each covers 16 um, so M9 straps of
# either net every 6.4 um put at least two under every bump. M8 crosses
# them at the same pitch. The default V8 arrays break the deck's wide-metal
# spacing, hence the cut pitch.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.6
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Ingress SRAMs, as in the partition
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 \
    -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Partitions: the M7 straps of the core grid cross them and take their M6
# supply pins.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ldc_partition
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
