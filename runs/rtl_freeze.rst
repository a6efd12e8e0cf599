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

After freeze
------------

The four-state reset simulation (``make reset-xsim``) on the final netlists of partition run 7 and top run 11 still finds ``tp_wrsp_declined`` unknown, in 30 of the samples from the first cycles after reset is released::

    RESET XSIM FAIL: 912 port samples in and after reset, 30 unknown (tp_wrsp_declined), 49 s

The change before freeze reset ``wrsp_declined`` with ``wrsp_valid`` in ``rtl/ldc_ingress_queue.v``, but out of reset the flag takes ``current_declined`` every cycle, and that register has no reset, so the flag is unknown until the first write's beat 1 has set it. ``tp_wrsp_valid`` is low all that time, so the tag pipeline never reads it, but the check holds every control output to a known value. The fix is to reset ``current_declined`` as well (or to load the flag only with beat 1). It is an RTL change with this report as its reason; it was not made in this milestone because the top would have had to be built again from synthesis, and the miss stands in ``signoff/pending``.

Change 1: ``current_declined`` reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reason: the reset simulation's report above. ``rtl/ldc_ingress_queue.v`` now resets ``current_declined`` with the other control state and loads it only with beat 0 out of reset, so ``wrsp_declined`` is known from the first cycle after reset. The register belongs to the top's ingress queue, so only the top is built again (top run 13); the partition's RTL and layout are unchanged. The bench's lock, design and bench checks pass on the changed RTL (``signoff run signoff/shale_ldc.toml --only lock,design,bench``, run ``bench13``).
