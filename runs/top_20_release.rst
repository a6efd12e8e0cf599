Top run 20: make signoff from a clean checkout, end to end
=========================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8`` started at 20:43 at commit 78e4478 on a fresh clone of the repository, with an empty build folder, on a new machine (15 cores, AMD EPYC, 47 GB), at 12 flow threads. It ran every step in one go, with no step by hand, and ended at 01:02 after its last own check: 4 hours 19 minutes.

The clone stood where ``signoff`` found no lock folder next to it, so both levels' runs read ``lock`` as not applicable. Both levels' ``signoff`` runs were therefore made again on the same build from 01:03, with the lock in place and ``signoff/pending`` brought up to date (commit 6f84068, below); those are the recorded runs. The partition's read ``SIGNOFF PASS ldc_partition: 27 passed``, with the figures of partition run 7.

What ran
--------

=========================================== ============ ====================================================
step                                        time         result
=========================================== ============ ====================================================
partition, synthesis to GDS and views       20:43-21:46  detailed route 0 violations; SLVT swap variant; views
partition ``signoff`` (beside the top)      21:46-22:05  SIGNOFF PASS, 26 passed, figures of partition run 7
top base, synthesis to GDS                  21:43-22:47  global route 0 overflow, detailed route 0 violations
repair, hold session (FF)                   22:47-22:48  hold -74.9 ps to +10.0 ps, 151 hold buffers
repair, route session (SS)                  22:48-23:36  28 leaves split; 1,153 slew violations, 1,393 buffers; +18.8 ps on global routes; 0 violations
repair, second hold session (FF)            23:36-00:13  -24.4 ps to +20.0 ps, 297 hold buffers; whole top routed again, 0 violations
last repairs, final report, GDS             00:13-00:16  setup +3.7 ps, hold +0.8 ps; 2 drivers swapped for slew
top ``signoff``                             00:16-00:53  26 passed; clocks and electrical failed on stale pending rows
own checks                                  00:53-01:02  see below
=========================================== ============ ====================================================

Neither the partition nor the top came out as in runs 17 to 19, which ran on another machine (15 cores at 2.0 GHz): the route session's and second hold session's figures differ from run 17's, and the pins over the limits in run 19 (``rebuffer22928/A`` at 0.3215 ns, ``west_data[253]`` at 78.3 ps of clock slew) do not exist here.

Sign-off
--------

The top's first run read ``SIGNOFF FAIL shale_ldc (not signed off): 26 passed; failed: clocks, electrical``. Both failures were the pending rows of run 19, under which nothing failed any more::

    fail pending/*: nothing fails under the pending row shale_ldc:clocks: remove the row
    fail pending/*: nothing fails under the pending row shale_ldc:electrical: remove the row

With those rows removed, the run made again at 6f84068 (01:14 to 01:37, 12 cores, DRC the longest at 1,380 s) read ``SIGNOFF PASS shale_ldc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``, with the same figures as the first, recorded in ``runs/signoff.csv``::

    setup/func/SS   +3.7 ps, u_request_router.out_line[7] QN to u_partition3/rd_line[7] (TT +178.0 ps, FF +269.2 ps)
    setup/shift/SS  +266.1 ps
    hold/func/FF    +0.8 ps, u_ingress_queue/pin_data[75] QN to pin_data[79] SI (TT +16.2 ps, SS +29.6 ps)
    port skew       41.8 ps at FF, 41.2 ps at SS (at most 47.15 ps), 0 of 588 port registers over
    clock slew/TT   51.7 ps at u_ingress_queue/pin_data[6] CLK (at most 60 ps), 0 of 3,354 pins over
    slew/SS         0.306 ns at u_return_merge/_3027_/A1 (at most 0.32 ns); capacitance 11.7 fF (at most 23.04 fF)
    routing         0 of 35,211 signal nets open, 0 shorts, 0 rule violations
    drc             the deck on 249 of 1,241 windows, gds/wires and gds/cells 0 differences
    lvs             0 shorts, 0 of 35,213 nets open, 0 of 3,000 ports without their label
    ir              VDD 1.94%, VSS 1.99% (at most 2%)
    power           141.2 mW at SS on the workload

Own checks
----------

Scan shift through all 20 chains PASS (34,414 flops at the top, 174 s); reset simulation PASS (912 samples, 0 unknown); read latency PASS (6 register stages); IR sum PASS (0.35% + 1.99% = 2.34%); final floorplan FAIL (partition utilization 54.3%; channels 10.0 um, SLVT 7.6% at the top, 13.3% over the whole block, pin sides pass).

Flat timing FAIL at both corners::

    flat timing slow FAIL: setup WNS -152.1 ps TNS -1079.1 ps, hold WNS -8.0 ps TNS -8.0 ps,
        across partition edges setup -152.1 ps hold 23.3 ps
    flat timing fast FAIL: setup WNS 164.5 ps, hold WNS -10.8 ps TNS -1067.8 ps,
        across partition edges setup 164.5 ps hold -10.8 ps

The worst setup path is the one that the top's sign-off passes by 3.7 ps: ``u_request_router.out_line[7]`` to ``u_partition3/rd_line_q[7]``. The hold miss at SS is at ``u_request_router.pin_way[1]``, whose path crosses no partition edge.

Why flat and hierarchical timing part
-------------------------------------

The partition's Liberty views (``write_timing_model``) hold one setup and one hold value at each input, taken at the slew that the pin had when the view was written, and give the pins no slew limit. So neither the top's repair nor sign-off looks at the slew at a partition's input. On this top, with sign-off's netlist and parasitics at SS, half of the 2,312 partition inputs see more than 86 ps, a tenth more than 453 ps, and the worst 1.3 ns (``u_partition3/scan_in[0]``; ``rd_line[12]`` and ``rd_line[7]`` of partition 3 at 1.09 and 1.07 ns, nets that run to all four partitions).

The views were written again from this run's routed partition by the new ``flow/tcl/abstract.tcl`` (commit 56a577b), once for each input slew of 0, 20, 40, 80, 160 and 320 ps and without driving cells, and ``flow/view_tables.py`` merged them into setup and hold tables indexed by the pin's own slew, with a 320 ps limit. The top, timed in OpenSTA with sign-off's netlist and parasitics and each set of views in turn:

=============================== ====================== ====================== =====================
                                single-value views     slew tables            flat (own check)
=============================== ====================== ====================== =====================
setup at SS, worst              +3.7 ps                -146.1 ps              -152.1 ps
setup at SS, TNS                0                      -985.6 ps              -1,079.1 ps
hold at FF across the edges     +17.0 ps               +16.3 ps               -10.8 ps
=============================== ====================== ====================== =====================

The tables account for the setup gap. The driving cell, which the old views had on the data inputs, had counted 4.0 ps of hold on average into each input's arc at FF (up to 12.6 ps). The hold gap across the edges stays: the views take ``clk`` at an ideal slew, while the outer partitions' clock pins see 117 to 122 ps at FF (``u_partition0/clk``, ``u_partition3/clk``; the inner two 17 to 19 ps), and the clock pin's capacitance in the view stands for a tree it does not model. The top has not been built on the new views: with a 320 ps limit at the partitions' inputs, its repair will have to buffer the long nets into them.

A further trial indexed the views by the clock's slew as well (0, 40, 80 and 160 ps at ``clk``, 24 models a corner, with the clock-to-output and the tree's latency indexed too). On the same top it read hold +6.3 ps at FF across the edges and setup -121.4 ps at SS: nearer flat timing in hold, further from it in setup, so the clock's slew at the pin is not the whole of the hold gap, and that trial is not in the flow. What else parts the two in hold was not traced.

Trial of a mend session
-----------------------

A session at SS after the second hold session (commits bc0ecd4 to b4d31dc, taken out again in 6f84068) was to mend what swaps cannot, with wires: repeaters on pins over the slew limit, and registers left across a macro from their leaf buffer moved to a nearer leaf, with only the changed nets routed again around the others. It was tried on a copy of this run's build, at 12 threads.

- On this run's second hold session's database it found 2 slew violations at SS within its 5% margin (worst ``u_return_merge/_3027_/A1`` at 326.8 ps on that extraction) and put 2 repeaters on them; 26 clock pins were over 55 ps of slew, none across a macro from its buffer, so no register moved. 4 nets lost their wires.
- The detailed route read every net's guides and kept the other wires (0 violations at 10% of its first pass, 344 at 50%), but stopped after 6 to 8 minutes on ``DRT-1231`` at ``u_ingress_queue/u_beat1_sram/u_macro/wd_in[181]``, a pin of a net it had not been given. Routing that pin's net again moved the stop to ``wd_in[145]``; routing all 521 nets of that SRAM again was started and then stopped, since this run's sign-off had by then shown that the last repairs had already met both limits (2 drivers swapped for slew).
- An earlier try on this run's routed base, at 3 threads beside the run, moved 9 registers (before the threshold on clock slew was added) and routed 9 clock nets again: 545 violations after the first pass, 455 after the second, 31 minutes a pass; it was stopped.

So the session stays out of the flow. What it showed: a detailed route of a few nets around the others keeps the other wires on this top's databases, where in run 15 it counted over half a million violations (why was not traced), but the SRAM's pins lose their access points in that mode, and its passes take as long as those of a full route.
