# Partition 2's reset input is tied inactive, so it leaves reset unknown.
# netlist: top
# expect: mram2_cmd_valid
/^ ldc_partition u_partition2 /,/;/s/\.rst([^)]*)/.rst(1'b0)/
