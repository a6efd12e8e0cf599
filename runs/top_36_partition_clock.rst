Top run 36: the partitions' clock on chains of their own, and both levels of the mended RTL laid out once
=========================================================================================================

Top run 35 put 2,690 hold buffers on the mram read data into the partitions at FF and then missed setup on the same paths at SS (``runs/top_33_34_partition_area.rst``). The cause was the top's clock tree: the partitions' registers ran ahead of the top's at SS and behind them at FF, and the port budgets refer to the top's registers. Run 36 mends the tree and builds both levels from an empty build folder on a machine of 15 cores and 47 GB, at 12 flow threads.

Cause
-----

The tree builder puts the four partitions' clock pins, with the 66 clock gates, on a macro tree of three levels with long wires (about 214 um of wire a sink), and balances that tree against the register tree by a chain of delay buffers in front of the registers. The partitions' path is therefore mostly wire and the registers' path mostly cells, and cell delay grows more than wire delay from FF to SS. On a trial top (commit 89ef35b's flow up to the tree, placed at 3 threads, with views written from a partition's clock-tree database; placement estimates with both corners loaded) the path to ``u_partition0/clk`` was::

    wire21747  BUFx12f_SL  (178.6, 106.9)  slow=272.4 fast=182.4
    wire21748  BUFx16f_SL  (317.4, 109.1)  slow=215.1 fast=135.5    <- 139 um of wire to the next stage
    clkbuf_leaf_16_clk ...                 slow=183.4 fast=113.8
    u_partition0/clk                       slow=293.7 fast=204.0    (ratio 1.44)
    top register mean                      slow=561.7 fast=341.5    (ratio 1.64, 7 delay buffers and 9 tree levels)

With the views' insertion delay added, partition 0's registers stood 70 ps ahead of the top's mean at SS and 21 ps at FF.

Fix
---

``flow/tcl/partition_clock.tcl`` (commit 14c432f), a top-only hook after the tree builder and before the shared post-tree steps, takes each partition's clock pin off the macro tree, removes the buffers that fed only partitions, and gives the pin a chain of ``BUFx12`` from the root net, one stage at least every 40 um of the way. It then tries stage counts and keeps the one that brings the partition's registers (pin arrival plus the mean of the view's two insertion delays) nearest the top's mean at SS and FF alike. Since the chains are LVT like the register tree, the rehold session's swap of every tree buffer to its SLVT twin, which had narrowed the old skew, would now put the partitions behind the top again, and it was removed.

Trial on the same placed top, with the shared post-tree steps and their repair::

    registers against the top's mean        tree builder alone       with the chains
    partition 0, SS / FF                    -70.4 / -21.1 ps          +5.0 / +0.8 ps (11 stages)
    partition 3, SS / FF                    -72.2 / -22.8 ps          +0.2 / -0.7 ps (10 stages)
    mram read data, setup at SS             -7.7 ps                   +46.0 ps
    mram read data, hold at FF              +62.5 ps                  +49.1 ps
    partition outputs, hold at FF           +23.1 ps                  +48.1 ps

Run 36
------

The partition: ``make partition-views`` in a fresh clone of commit 89ef35b (whose partition flow is the same as commit 159a1c2's), 1 hour 15 minutes from RTL to views, its detailed route 53 minutes. It came out the same as top run 34's partition, figure for figure, and ``signoff run signoff/ldc_partition.toml -j 3 --record`` passed::

    SIGNOFF PASS ldc_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top: the same clone moved to commit 4cd69ca (the top flow of commit 14c432f), ``make top-grt bump-sources-check && make top-eco``. The tree step's hook reported::

    Partition clock: u_partition0 on 13 stages over 330 um; its registers stand +6.0 ps from the top's mean at SS, +4.0 ps at FF
    Partition clock: u_partition1 on 15 stages over 148 um; its registers stand +1.6 ps from the top's mean at SS, -5.5 ps at FF
    Partition clock: u_partition2 on 15 stages over 156 um; its registers stand -3.3 ps from the top's mean at SS, -10.2 ps at FF
    Partition clock: u_partition3 on 13 stages over 337 um; its registers stand -4.7 ps from the top's mean at SS, -5.8 ps at FF

::

    step                                           top run 35                      top run 36
    base, global route                             0 overflow, 891,006 um          0 overflow, 890,652 um
    clock session                                  8 leaf splits                   8 leaf splits
    route session, repair on fresh global routes   +25.7 ps                        -54.5 ps to +21.9 ps
    route session, detailed route                  0 violations                    0 violations
    rehold session, hold at FF                     -62.8 ps, 2,690 hold buffers    -3.6 ps to +20.0 ps, 9 hold buffers
    reroute session, repair on fresh global routes -48.7 ps (TNS -15.4 ns)         -20.1 ps to +25.1 ps
    reroute session, detailed route                (not finished)                  0 violations
    last repairs, setup at SS on the extraction    (not run)                       -31.9 ps to +9.0 ps (9 SLVT swaps on 2 paths)
    last repairs, hold at FF                       (not run)                       +10.3 ps (no swap)

The top's build took 2 hours 17 minutes: the base 16 minutes, the clock session under one, the route session 53, the rehold session 4, the reroute session 60, and the last repairs with the final report and GDS 5. Sign-off, ``signoff run signoff/shale_ldc.toml -j 12 --record`` on that build::

    PASS  slack        42 of 42 items passed
        setup/func/SS | 0.009034 ns (at least 0), g_write_bus[1].payload[265]$_DFF_P_/QN to u_partition0/wr_line[9]
        hold/func/FF  | 0.010261 ns (at least 0), u_return_merge/out_return[145]$_DFF_P_/QN to u_return_merge/out_return[116]$_DFF_P_/SI
        setup/func/FF | 0.25156 ns (at least 0), mram0_rdata[97] to u_partition0/mram_rdata[97]
    PASS  clocks       16 of 16 items passed
        port_skew/func/SS/clk | 0.036232 ns (at most 0.04715), ... 0 of 588 port registers over
        slew/func/TT | 46.217 ps (at most 60)
    PASS  levels       ldc_partition | build/signoff/ldc_partition/report.json says PASS
    SIGNOFF PASS shale_ldc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first sign-off of the same build stopped on its pending list, whose row for top run 32's setup miss no longer had anything under it (``fail pending/setup/func/SS: nothing fails under the pending row``); the row was removed and sign-off ran again. Other figures: slew 295.7 ps at SS, static IR drop 1.36% (8.55 mV), power 141.9 mW for the whole block, 32,110 cells placed at the top, DRC on 249 of 1,241 windows and LVS clean, 0 router violations.

Both sign-offs were run again on the same build at commit 9857dc3, which carries the recorded figures, each into a folder of its own (``--out``), so that the record check compares them::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS ldc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  record       20 of 20 items passed
    SIGNOFF PASS shale_ldc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI (``bash .ci/run`` on a clean clone with an empty HOME) passed at commit 9857dc3 in 33 minutes.

Own checks on the same pair of layouts (``make final-floorplan``, ``make -k scan-shift reset-xsim read-latency``, ``make -k -j 3 ir-sum flat-timing``)::

    final floorplan PASS: partition utilization 53.4 %, channels 10.02 9.97 10.02 um, SLVT 21.2 % partition, 8.7 % top, 19.1 % whole block, 4155 pins
    SCAN SHIFT PASS: partition 4 chains of 1981 to 1982 flops (3 inverting, 7925 flops), 2051 bits compared; top 20 chains of 837 to 1982 flops (13 inverting, 35051 flops), 14829 bits compared
    RESET XSIM PASS: 912 port samples in and after reset, 0 unknown
    READ LATENCY PASS: 6 to 6 register stages from mram<p>_rdata to tp_rsp_data over 1024 data bits of 4 partitions (limit 7), 0 over, 0 unreached
    IR sum PASS: worst net 0.30 + 1.36 = 1.66 % (limit 2.5 %)
    flat timing slow PASS: setup WNS 8.4 ps TNS 0.0 ps, hold WNS 27.1 ps TNS 0.0 ps, across partition edges setup 8.4 ps hold 35.2 ps, propagated clocks
    flat timing fast PASS: setup WNS 251.3 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps, across partition edges setup 251.3 ps hold 15.6 ps, propagated clocks

Flat timing reads setup 0.6 ps below the top's sign-off through the views, and hold at FF 2.3 ps below it.

What was not checked
--------------------

- The chains' stage counts rest on placement estimates in the tree step. Their offsets after routing were not measured one by one; the routed top's sign-off and flat timing are the check on them.
- The trial tops ran at 3 flow threads from a placement of their own, with partition views from a clock-tree database whose insertion delay is about 100 ps below the routed partition's at SS, so their figures are not those of run 36.
- The interface ECO's trial was not run on this layout.
- The partition was rebuilt from the same flow as top run 34's and came out the same; no new partition trial was made.
