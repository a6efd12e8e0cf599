# Slowest paths of one synthesized BCH module, SS corner, ideal clock and no wires
foreach lib [lsort [glob $::env(LIB_DIR)/*.lib]] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Ports are timed as if registered outside, with no margin
if {[llength [get_ports -quiet clk]] > 0} {
    create_clock -name clk -period 943 [get_ports clk]
} else {
    create_clock -name clk -period 943
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports -quiet clk]]
set_output_delay 0 -clock clk [all_outputs]

if {[llength [all_registers]] > 0} {
    puts "register to register"
    report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1
    puts "input to register"
    report_checks -path_delay max -from [all_inputs] -to [all_registers -data_pins] -format full -digits 1
    puts "register to output"
    report_checks -path_delay max -from [all_registers -clock_pins] -to [all_outputs] -format full -digits 1
    puts "read port, from the row select"
    report_checks -path_delay max -from [get_ports -quiet {read_line* read_beat}] -to [get_ports -quiet read_data*] -format full -digits 1
    puts "read port, from the buffer and position registers"
    report_checks -path_delay max -from [all_registers -clock_pins] -to [get_ports -quiet read_data*] -format full -digits 1
    puts "clock gate enables"
    report_checks -path_delay max -to [get_pins -quiet -hierarchical */ENA] -format full -digits 1
}
puts "worst path"
report_checks -path_delay max -format full -digits 1
report_wns
report_tns
