# One chain link cut. The input register of MRAM read-data bit 100 takes its
# scan input from a constant instead of the flop before it.
# netlist: partition
# expect: partition: chain
/^ [A-Za-z0-9_]\+ \\mram_rdata_q\[100\]\$_DFF_P_ *(/,/;/s/\.SI([^)]*)/.SI(1'b0)/
