# One flop's scan enable held low, so it captures its functional input in
# shift mode. The chain traces as whole, and only the shift can show this.
# netlist: partition
# expect: wrong sequence on chains
/^ [A-Za-z0-9_]\+ \\mram_rdata_q\[100\]\$_DFF_P_ *(/,/;/s/\.SE([^)]*)/.SE(1'b0)/
