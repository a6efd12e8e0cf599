# Netlist and estimated parasitics of a placed database, for flat timing

foreach file $::env(FLAT_LIBERTY) {
    read_liberty $file
}
read_db $::env(PLACED_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
write_verilog $::env(PLACED_NETLIST)
