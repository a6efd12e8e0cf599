# The core reset synchronizer loses its asynchronous reset, so the core
# domain never sees rst_n.
# netlist: top
# expect: tp_rsp_valid
/^ [A-Za-z0-9_]\+ \\u_clock_reset\.u_core_reset_sync\.stage\[[01]\]\$_DFF_PN0_ *(/,/;/s/\.RESETN([^)]*)/.RESETN(1'b1)/
