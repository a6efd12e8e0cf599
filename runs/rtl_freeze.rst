RTL freeze
==========

The RTL is frozen at commit 6eba026. The last change before it reset the write response's decline flag, which the four-state reset simulation of the placed netlists had found unknown after reset. From here on an RTL change needs a reason from a report, a review or a failing test, and is recorded in this folder.

At freeze, every run of the self-checking bench passes on the RTL from zeros, all ones and random starts, the mutant check catches 30 of 30 and 20 of 20 mutants, and the bench covers 99.8% of lines and branches (``signoff run signoff/shale_ldc.toml --only lock,design,bench,mutants,coverage``). The partition had been through the whole ``signoff`` command once (partition run 6), and the top through its clock tree and global routing.

Outlines
--------

These are the outlines that the flow builds, for the limits.

=============== ====================== ============ ====================== ============
level           die (um)               die (um2)    core (um)              core (um2)
=============== ====================== ============ ====================== ============
ldc_partition   171.612 x 100.98       17,329.4     170.532 x 99.9         17,036.1
shale_ldc       722.142 x 162.54       117,377.0    721.062 x 161.46       116,422.7
=============== ====================== ============ ====================== ============

The partition's core gives 51.0% utilization after placement (standard cells without taps and fill, and the SRAMs, over the core, partition run 5), which the tree's hold buffers and routing repair raise on the final database (see the README for the figure of the run it names). The top's core holds the four partitions, ten rows of port buffers under them and a 55 um top region, at 64.6% after placement counting the partitions and SRAMs as used area (top run 8).
