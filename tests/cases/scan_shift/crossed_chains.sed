# Two chains crossed at the top. Partition 1 takes top chain 7 on its chain 2
# and top chain 6 on its chain 3.
# netlist: top
# expect: chain 6 ends at scan_out[7]
/^ ldc_partition u_partition1 /,/;/{
/\.scan_in({/{
N
s/{\([^,]*\),\n *\([^,]*\),/{\2,\n    \1,/
}
}
