Top run 2: port buffers beside the partitions, merge along the strip
====================================================================

The second run placed the top on the views of partition run 4, with the ingress SRAMs 20 um apart and the hold multicycles of run 1 corrected.

Cause
-----

Setup was far worse than in run 1, and the trial global route overflowed by 93,016 gcells, over the east partitions::

    REPORT timing slow setup WNS -358.0 ps TNS -64761.0 ps over 1269 endpoints, hold WNS 0.0 ps
    REPORT path   164  -358.0 u_return_merge/slot_pipe[*]$_SDFF_PP0_/QN -> u_return_merge/merge_return[*]$_DFF_P_/D
    M2             1206457        601498           49.86%            12 /  0 / 35276
    M3             1508385        398389           26.41%             0 /  8 / 46693
    Total          6536810       1742836           26.66%            34 / 17 / 93016

The overflowing nets were the ``mram3`` ports. Their buffers stood tens of microns from their pins, in the channel between ``u_partition2`` and ``u_partition3`` (``mram3_rdata[62]``: pin at x = 654 um, buffer at x = 531 um). The band of 12 rows under the partitions was 3.24 um high, and the 2 um macro halo had cut 8 of its rows, so the 566 buffers of each partition had no room there. Run 1 had shown less of it because the partition's south pins then covered only its west 140 um.

The setup path runs from the return merge's slot pipeline through the select of each partition's return bus to the merge register. Left free, the placer spread the merge's 264 bits along the strip towards their partitions, so the select crossed the strip on a string of BUFx16f wire buffers (``wire19419``, ``wire19418`` and so on) and back.

Fix
---

The band under the partitions is now 20 rows (5.4 um), 12 for buffers below the 8 that the halo cuts, and the die grows to 722.142 x 162.54 um. The merge register and the 930 cells in its fan-in stand in a 60 um region at the strip centre (``flow/tcl/top_regions.tcl``), where the plan puts the merge. The first try of the region stopped in ``dbGroup::addInst`` on a NULL instance, since ``findInst`` does not take STA's unescaped names: the script now maps cells with ``sta::sta_to_db_inst``. ``improve_placement`` then moved 30 region cells out of their region (``DPL-0008``, ``DPL-0033``), so the top runs without it.

A trial of ORFS's post-placement ``repair_timing`` (``do-3_6_place_repair_timing``) on this run's placement, before these fixes, brought the slow corner to -4.3 ps over 41 endpoints, all on the ingress queue's same-line compare. The flow itself repairs timing after the clock tree.

========================= ============ ====================== =========
figure                    run 2        run 2, trial repair    run 3
========================= ============ ====================== =========
setup WNS, slow           -358.0 ps    -4.3 ps                see run 3
setup TNS, slow           -64,761 ps   -82.8 ps               see run 3
global-route overflow     93,016       not routed             see run 3
========================= ============ ====================== =========
