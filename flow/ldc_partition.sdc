# ldc_partition constraints, in ps and fF

source /opt/signoff/sdc.tcl

# Mode
# Sign-off names func or shift. The flow runs with neither, so scan_en stays
# free and shift paths get their hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# Core clock
set clock_period 943
if {$mode eq "shift"} {
    set clock_period 10000
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Scan
if {$mode eq "func"} {
    # Functional mode: no flop shifts and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: every flop shifts and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# The views for the top are written without driving cells, whose delay the
# timing model would add to every arc, and take their input slews from
# flow/tcl/abstract.tcl.
if {![info exists ::env(ABSTRACT_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set outside [at_mean_arrival clk]

# North edge
# Every north port is one cycle of buffered wire (up to 320 um) from a top
# register, which leaves the outside 400 ps.
set north_in [get_ports {rst scan_en scan_in[*] wr_valid wr_last wr_line[*] wr_data[*] rd_valid rd_id[*] rd_line[*] rd_scrub slot_grant slot_grant_line}]
set north_out [get_ports {scan_out[*] wb_credit rd_credit slot_req slot_req_line ret_* ret_id[*] ret_data[*] evt_* evt_line[*]}]
set_input_delay {*}$outside -max 400 $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max 400 $north_out
set_output_delay {*}$outside -min 0 $north_out
if {$mode eq "flow"} {
    # scan_en changes only between shift and capture, at the pace of the
    # 10 ns shift clock, and sign-off holds it constant in each mode. The
    # flow still repairs its hold.
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# South edge
# The top's MRAM budgets plus 15 ps for its port buffer and the wire to the
# die edge. Read data is held 20 ps ahead of the partition's mean clock,
# because these pins feed input registers straight from the top's port
# buffers: in top run 24 the top met their hold by 20 ps on one clock tree,
# and its reroute of the tree left them 5.3 ps short at FF.
set south_in [get_ports {mram_rdata[*] mram_rvalid}]
set south_out [get_ports {mram_cmd_* mram_cmd_bank[*] mram_cmd_row[*] mram_wdata[*]}]
set_input_delay {*}$outside -max 485 $south_in
set_input_delay {*}$outside -min -20 $south_in
set_output_delay {*}$outside -max 345 $south_out
set_output_delay {*}$outside -min 0 $south_out
