# After global placement: scan chains, then the supplies of the cells that
# placement added (port and timing buffers)

source $::env(LDC_ROOT)/flow/tcl/scan_stitch.tcl
global_connect
