# shale_ldc constraints, in ps and fF

source /opt/signoff/sdc.tcl

# Mode
# Sign-off names func or shift. The flow runs with neither, so scan_en and
# test_mode stay free and shift paths get their hold repair too.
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

# Control clock
# The gate is the clock gate that ctrl_clk_en enables. It passes every
# second clk pulse, so ctrl_clk rises at clk edges 1, 5, 9 and so on, and in
# shift mode scan_en holds it open.
set control_gate [get_cells -filter "ref_name =~ ICG*" [get_fanout -from [get_ports ctrl_clk_en] -flat -only_cells]]
if {[llength $control_gate] != 1} {
    error "expected one clock gate behind ctrl_clk_en, found [llength $control_gate]"
}
set control_pin [get_pins -of_objects $control_gate -filter "direction == output"]
if {$mode eq "shift"} {
    # Generated clock on a gate's output pin: in shift mode it is clk itself.
    create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 1 $control_pin
} else {
    # Generated clock on a gate's output pin: one clk pulse in two.
    create_generated_clock -name ctrl_clk -source [get_ports clk] -edges {1 2 5} $control_pin
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Test mode
if {$mode eq "func"} {
    # Functional mode: no flop shifts, clock gates follow their enables and
    # the reset synchronizers are in use.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every flop shifts, every clock gate is open and the resets
    # come straight from their pins.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set core_outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctrl_clk]

# Tag-pipeline channels
set_input_delay {*}$core_outside -max 380 [get_ports {tp_wr_valid tp_wr_id[*] tp_wr_fill tp_wr_set[*] tp_wr_way[*] tp_wr_last tp_wr_data[*] tp_rd_valid tp_rd_id[*] tp_rd_set[*] tp_rd_way[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tp_wr_valid tp_wr_id[*] tp_wr_fill tp_wr_set[*] tp_wr_way[*] tp_wr_last tp_wr_data[*] tp_rd_valid tp_rd_id[*] tp_rd_set[*] tp_rd_way[*]}]
set_output_delay {*}$core_outside -max 380 [get_ports {tp_wr_ready tp_wrsp_valid tp_wrsp_id[*] tp_wrsp_declined tp_credit[*] tp_rd_ready tp_rsp_valid tp_rsp_id[*] tp_rsp_beat tp_rsp_error tp_rsp_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {tp_wr_ready tp_wrsp_valid tp_wrsp_id[*] tp_wrsp_declined tp_credit[*] tp_rd_ready tp_rsp_valid tp_rsp_id[*] tp_rsp_beat tp_rsp_error tp_rsp_data[*]}]

# MRAM bank groups
set_input_delay {*}$core_outside -max 470 [get_ports {mram*_rdata[*] mram*_rvalid}]
set_input_delay {*}$core_outside -min 0 [get_ports {mram*_rdata[*] mram*_rvalid}]
set_output_delay {*}$core_outside -max 330 [get_ports {mram*_cmd_valid mram*_cmd_write mram*_cmd_bank[*] mram*_cmd_row[*] mram*_wdata[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {mram*_cmd_valid mram*_cmd_write mram*_cmd_bank[*] mram*_cmd_row[*] mram*_wdata[*]}]

# Control port
set_input_delay {*}$core_outside -max 380 [get_ports ctrl_clk_en]
set_input_delay {*}$core_outside -min 0 [get_ports ctrl_clk_en]
set_input_delay {*}$control_outside -max 850 [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set_input_delay {*}$control_outside -min 0 [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set_output_delay {*}$control_outside -max 850 [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] ctrl_irq}]
set_output_delay {*}$control_outside -min 0 [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*] ctrl_irq}]

# Resets
# Both reset pins assert asynchronously. Each reaches only its synchronizer
# in normal use, and through the test-mode bypass the first reset stage, so
# one core cycle bounds the wire and the hold check is left out.
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]

# Scan
set_input_delay {*}$core_outside -max 380 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_outside -max 380 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
if {$mode ne "shift"} {
    # The flow leaves the scan pins free so that shift paths get hold
    # repair, but their setup belongs to the 10 ns shift clock and to the
    # slow tester edges of scan_en and test_mode. Chains 0 to 15 cross the
    # whole strip unregistered. In functional mode the scan pins carry
    # nothing: scan_en holds every scan flop's SE at 0, in the partitions
    # too, so no flop captures scan_in, and scan_out serves only the
    # tester's shift (interface specification, test mode and scan). The
    # bench drives scan_in at random in every functional run and checks
    # every response against the reference model. The same bound therefore
    # stands in functional mode; hold keeps its check at the launching edge.
    # The pins are launched by clk and captured in both clock domains, so
    # the count goes by clk on the launching side, and on the capturing side
    # at scan_out.
    set_multicycle_path -setup -start 10 -from [get_ports {scan_en test_mode scan_in[*]}]
    set_multicycle_path -hold -start 9 -from [get_ports {scan_en test_mode scan_in[*]}]
    set_multicycle_path -setup -end 10 -to [get_ports {scan_out[*]}]
    set_multicycle_path -hold -end 9 -to [get_ports {scan_out[*]}]
}
