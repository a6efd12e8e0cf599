# Two more registers in front of response data bit 5, eight stages in all.
# netlist: top
# expect: 4 over
/^ output \[255:0\] tp_rsp_data;/a\
 wire extra_stage_first;\
 wire extra_stage_second;
s/(tp_rsp_data\[5\])/(extra_stage_first)/
/^endmodule/i\
 DFFHQNx1_ASAP7_75t_R extra_stage_1 (.CLK(clk), .D(extra_stage_first), .QN(extra_stage_second));\
 DFFHQNx1_ASAP7_75t_R extra_stage_2 (.CLK(clk), .D(extra_stage_second), .QN(tp_rsp_data[5]));
