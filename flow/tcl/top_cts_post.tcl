# After the top's clock tree: the partitions' clock pins go onto chains of
# their own from the root (partition_clock.tcl), then the steps shared with
# the partition (cts_post.tcl)

source $::env(LDC_ROOT)/flow/tcl/partition_clock.tcl
source $::env(LDC_ROOT)/flow/tcl/cts_post.tcl
